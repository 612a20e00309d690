// 256x32 single-port memory on port 0 of the kit macro, with gated clocks and registered read data.
module cfb_sram (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        enable,     // access this cycle
    input  wire        write,      // write when enabled, else read
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data   // valid two cycles after the address cycle
);

    // CLOCK GATES
    // Port 0's gate takes the select itself, so the macro is clocked in exactly the cycles
    // in which it is selected, the reset sweep included. Port 1 is never selected, and its
    // gate opens only in scan, so clk1 is stopped and untimed in function.
    wire clock0_enable = enable;
    wire clock0;
    wire clock1;

    cfb_lp_clock_gate u_clock0_gate (
        .clk         (clk),
        .enable      (clock0_enable),
        .test_enable (test_enable),
        .gated_clk   (clock0)
    );

    cfb_lp_clock_gate u_clock1_gate (
        .clk         (clk),
        .enable      (1'b0),
        .test_enable (test_enable),
        .gated_clk   (clock1)
    );

    // A select at an edge that the gate does not pass would be lost. At each falling edge
    // the select of the rising edge before it is the one sampled at the falling edge
    // before that, and the gated clock must still be high from that rising edge.
    selected_clocked: assert property (@(negedge clk) $past(enable) |-> clock0)
        else $error("memory selected at an edge whose clock gate is shut");

    // MACRO
    wire [31:0] macro_data;
    wire [31:0] unused_data;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clock0),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_data),
        .clk1   (clock1),
        .csb1   (1'b1),
        .addr1  (8'h00),
        .dout1  (unused_data)
    );

    // The macro gives read data after the falling edge of its clock, so they are
    // registered here before any logic sees them.
    always @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
