// 256x32 single-port memory on port 0 of the kit macro, with registered read data.
module cfb_sram (
    input  wire        clk,
    input  wire        enable,     // access this cycle
    input  wire        write,      // write when enabled, else read
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data   // valid two cycles after the address cycle
);

    wire [31:0] macro_data;
    wire [31:0] unused_data;

    // The macro gives read data after the falling edge, so it is registered
    // here before any logic sees it. Port 1 is idle but clocked, because an
    // unclocked clock pin leaves the macro's port 1 checks unconstrained.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'h00),
        .dout1  (unused_data)
    );

    always @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
