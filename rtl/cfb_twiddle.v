// Twiddle table T[k] = (cos, sin) of 2*pi*k/32 in Q2.14, rounded half away from zero.
module cfb_twiddle (
    input  wire [4:0]  index,
    output wire [15:0] cos_value,
    output wire [15:0] sin_value
);

    reg [31:0] entry;

    always @(*) begin
        case (index)
            5'd0:  entry = {16'h4000, 16'h0000};
            5'd1:  entry = {16'h3ec5, 16'h0c7c};
            5'd2:  entry = {16'h3b21, 16'h187e};
            5'd3:  entry = {16'h3537, 16'h238e};
            5'd4:  entry = {16'h2d41, 16'h2d41};
            5'd5:  entry = {16'h238e, 16'h3537};
            5'd6:  entry = {16'h187e, 16'h3b21};
            5'd7:  entry = {16'h0c7c, 16'h3ec5};
            5'd8:  entry = {16'h0000, 16'h4000};
            5'd9:  entry = {16'hf384, 16'h3ec5};
            5'd10: entry = {16'he782, 16'h3b21};
            5'd11: entry = {16'hdc72, 16'h3537};
            5'd12: entry = {16'hd2bf, 16'h2d41};
            5'd13: entry = {16'hcac9, 16'h238e};
            5'd14: entry = {16'hc4df, 16'h187e};
            5'd15: entry = {16'hc13b, 16'h0c7c};
            5'd16: entry = {16'hc000, 16'h0000};
            5'd17: entry = {16'hc13b, 16'hf384};
            5'd18: entry = {16'hc4df, 16'he782};
            5'd19: entry = {16'hcac9, 16'hdc72};
            5'd20: entry = {16'hd2bf, 16'hd2bf};
            5'd21: entry = {16'hdc72, 16'hcac9};
            5'd22: entry = {16'he782, 16'hc4df};
            5'd23: entry = {16'hf384, 16'hc13b};
            5'd24: entry = {16'h0000, 16'hc000};
            5'd25: entry = {16'h0c7c, 16'hc13b};
            5'd26: entry = {16'h187e, 16'hc4df};
            5'd27: entry = {16'h238e, 16'hcac9};
            5'd28: entry = {16'h2d41, 16'hd2bf};
            5'd29: entry = {16'h3537, 16'hdc72};
            5'd30: entry = {16'h3b21, 16'he782};
            5'd31: entry = {16'h3ec5, 16'hf384};
        endcase
    end

    assign cos_value = entry[31:16];
    assign sin_value = entry[15:0];

endmodule
