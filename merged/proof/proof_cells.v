// Proof stand-ins for the kit memory and clock gate cell.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output wire [31:0] dout1
);

    // Port 0 read data are left free.
    (* anyseq *) wire [31:0] free_data0;

    assign dout0 = free_data0;

    // Port 1 returns the address that it read, flagged in bit 31, with the macro's timing: the
    // address is taken at the rising edge and the word holds until the next read.
    reg [7:0] address1_held;

    always @(posedge clk1) begin
        if (!csb1) begin
            address1_held <= addr1;
        end
    end

    assign dout1 = {1'b1, 23'd0, address1_held};

endmodule

// The gated registers hold only data, which no property reads.
module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    assign GCLK = CLK & (GATE | SCE);

endmodule
