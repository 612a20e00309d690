// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module cfb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out,
    output wire released_n      // synchronized in every mode
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan mode hands the pin straight through so that the tester controls reset.
    assign reset_n_out = scan_mode ? reset_n_in : stage2;

    assign released_n = stage2;

endmodule
