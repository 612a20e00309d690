// 256x32 memory on both ports of the kit macro: port 0 reads and writes, port 1 reads, each
// with registered read data.
module cfb_sram_dual (
    input  wire        clk,

    input  wire        enable0,      // port 0 access this cycle
    input  wire        write0,       // write when enabled, else read
    input  wire [7:0]  address0,
    input  wire [31:0] write_data0,
    output reg  [31:0] read_data0,   // valid two cycles after the address cycle

    input  wire        enable1,      // port 1 read this cycle
    input  wire [7:0]  address1,
    output reg  [31:0] read_data1    // valid two cycles after the address cycle
);

    // The macro leaves a port 1 read of the word that port 0 writes in the same cycle
    // undefined. The schedule never makes one, and this holds it to that in every cycle.
    no_collision: assert property (@(posedge clk) (enable0 & write0 & enable1) |-> (address0 != address1))
        else $error("memory collision: port 1 reads address %0d while port 0 writes it", $sampled(address1));

    wire [31:0] macro_data0;
    wire [31:0] macro_data1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable0),
        .web0   (~write0),
        .wmask0 (4'hf),
        .addr0  (address0),
        .din0   (write_data0),
        .dout0  (macro_data0),
        .clk1   (clk),
        .csb1   (~enable1),
        .addr1  (address1),
        .dout1  (macro_data1)
    );

    // The macro gives read data after the falling edge, so both ports' words are registered
    // here before any logic sees them.
    always @(posedge clk) begin
        read_data0 <= macro_data0;
        read_data1 <= macro_data1;
    end

endmodule
