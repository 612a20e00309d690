// Harmonic sum: adds the lanes' partial sums of a cavity and saturates I and Q to 16 bits.
module cfb_harm_sum #(
    parameter LANES     = 2,
    parameter SUM_WIDTH = 22
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       test_enable,

    input  wire                       sum_ready,
    input  wire [1:0]                 sum_ready_cavity,
    input  wire [LANES*SUM_WIDTH-1:0] partial_i,
    input  wire [LANES*SUM_WIDTH-1:0] partial_q,

    output reg                        sum_valid,
    (* keep *) output reg [1:0]       sum_cavity,
    output reg  [31:0]                sum_data,
    (* keep *) output reg             sum_saturated
);

    localparam TOTAL_WIDTH = SUM_WIDTH + 2;

    // LANE TOTALS
    reg [TOTAL_WIDTH-1:0] total_i;
    reg [TOTAL_WIDTH-1:0] total_q;

    integer lane;

    always @(*) begin
        total_i = {TOTAL_WIDTH{1'b0}};
        total_q = {TOTAL_WIDTH{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            total_i = total_i + {{2{partial_i[lane*SUM_WIDTH+SUM_WIDTH-1]}}, partial_i[lane*SUM_WIDTH +: SUM_WIDTH]};
            total_q = total_q + {{2{partial_q[lane*SUM_WIDTH+SUM_WIDTH-1]}}, partial_q[lane*SUM_WIDTH +: SUM_WIDTH]};
        end
    end

    // SATURATION
    wire high_i = !total_i[TOTAL_WIDTH-1] && total_i[TOTAL_WIDTH-2:15] != {(TOTAL_WIDTH-16){1'b0}};
    wire low_i  = total_i[TOTAL_WIDTH-1] && total_i[TOTAL_WIDTH-2:15] != {(TOTAL_WIDTH-16){1'b1}};
    wire high_q = !total_q[TOTAL_WIDTH-1] && total_q[TOTAL_WIDTH-2:15] != {(TOTAL_WIDTH-16){1'b0}};
    wire low_q  = total_q[TOTAL_WIDTH-1] && total_q[TOTAL_WIDTH-2:15] != {(TOTAL_WIDTH-16){1'b1}};

    wire [15:0] clamped_i = high_i ? 16'h7FFF : low_i ? 16'h8000 : total_i[15:0];
    wire [15:0] clamped_q = high_q ? 16'h7FFF : low_q ? 16'h8000 : total_q[15:0];

    // OUTPUT REGISTERS
    // The saturation strobe and its cavity are kept for the sticky flags of a later metal change.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid     <= 1'b0;
            sum_saturated <= 1'b0;
        end else begin
            sum_valid     <= sum_ready;
            sum_saturated <= sum_ready && (high_i || low_i || high_q || low_q);
        end
    end

    wire sum_clk;

    cfb_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_ready),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_cavity <= sum_ready_cavity;
        sum_data   <= {clamped_i, clamped_q};
    end

endmodule
