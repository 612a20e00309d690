// One rotator lane with its multiplier loop, integrator, merged memory and partial sum.
module cfb_lane #(
    parameter LANES     = 2,
    parameter SLOTS     = 16,
    parameter SUM_WIDTH = 22
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 test_enable,
    input  wire [1:0]           lane_index,

    input  wire                 issue_valid,
    input  wire [1:0]           issue_pass,
    input  wire [1:0]           issue_cavity,
    input  wire [4:0]           issue_slot,
    input  wire [4:0]           issue_phase,
    input  wire                 coef_read,
    input  wire [1:0]           coef_cavity,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]           coef_slot,       // bit 4 is 0 at three lanes, whose slots end at 10
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 integrate,
    input  wire                 accumulate,
    input  wire                 accumulate_first,
    input  wire                 accumulate_last,
    input  wire                 sweep_active,
    input  wire [7:0]           sweep_address,
    input  wire                 frame_gap_hold,
    input  wire                 ahead_read,
    input  wire [6:0]           ahead_address,
    input  wire                 stage_pop,
    input  wire [4:0]           stage_load_i,
    input  wire [4:0]           stage_load_q,

    input  wire [31:0]          sample_data,
    input  wire [4:0]           frame_index,
    input  wire                 active_bank,
    input  wire [3:0]           leak_shift,

    input  wire                 host_request,
    input  wire                 host_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]           host_address,    // bit 4, the slot's fifth bit, is 0 at three lanes
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]          host_write_data,
    output reg                  host_done,
    output reg  [31:0]          host_read_data,

    output reg  [SUM_WIDTH-1:0] partial_i,
    output reg  [SUM_WIDTH-1:0] partial_q
);

    localparam [1:0] PASS_DEMOD   = 2'd0;
    localparam [1:0] PASS_CORRECT = 2'd1;

    /* verilator lint_off WIDTHTRUNC */
    localparam [4:0] BIN_STEP      = LANES;
    localparam [5:0] LAST_BIN_BASE = (SLOTS - 1) * LANES;
    localparam [4:0] LAST_SLOT     = SLOTS - 1;
    /* verilator lint_on WIDTHTRUNC */

    // At three lanes the last slot of a cavity holds no bin in the last lane.
    wire last_slot_idle = LAST_BIN_BASE + {4'd0, lane_index} > 6'd31;
    wire issue_real     = issue_valid && !(last_slot_idle && issue_slot == LAST_SLOT);

    // TWIDDLE
    // Bin b = LANES*slot + lane_index, so (b*n) mod 32 follows from the slot's phase (slot*n) mod 32.
    // conj(T[k]) is T[-k], so the demodulation reads the table at the negated phase.
    wire [4:0]  lane_phase    = {3'd0, lane_index} * frame_index;
    wire [4:0]  twiddle_phase = issue_phase * BIN_STEP + lane_phase;
    wire [4:0]  twiddle_index = (issue_pass == PASS_DEMOD) ? 5'd0 - twiddle_phase : twiddle_phase;
    wire [15:0] twiddle_cos;
    wire [15:0] twiddle_sin;

    cfb_twiddle u_twiddle (
        .index     (twiddle_index),
        .cos_value (twiddle_cos),
        .sin_value (twiddle_sin)
    );

    // ISSUE MUX
    wire [31:0] coef_data;
    reg  [31:0] r_i;
    reg  [31:0] r_q;
    reg  [17:0] select_x_i;
    reg  [17:0] select_x_q;
    reg  [15:0] select_w_i;
    reg  [15:0] select_w_q;

    always @(*) begin
        case (issue_pass)
            PASS_DEMOD: begin
                select_x_i = {{2{sample_data[31]}}, sample_data[31:16]};
                select_x_q = {{2{sample_data[15]}}, sample_data[15:0]};
                select_w_i = twiddle_cos;
                select_w_q = twiddle_sin;
            end
            PASS_CORRECT: begin
                select_x_i = r_i[31:14];
                select_x_q = r_q[31:14];
                select_w_i = coef_data[31:16];
                select_w_q = coef_data[15:0];
            end
            default: begin
                select_x_i = r_i[17:0];
                select_x_q = r_q[17:0];
                select_w_i = twiddle_cos;
                select_w_q = twiddle_sin;
            end
        endcase
    end

    // I REGISTER
    reg [17:0] operand_x_i;
    reg [17:0] operand_x_q;
    reg [15:0] operand_w_i;
    reg [15:0] operand_w_q;

    always @(posedge clk) begin
        operand_x_i <= select_x_i;
        operand_x_q <= select_x_q;
        operand_w_i <= select_w_i;
        operand_w_q <= select_w_q;
    end

    // M1 AND M2
    wire [17:0] product_i;
    wire [17:0] product_q;

    cfb_cmul u_cmul (
        .clk (clk),
        .x_i (operand_x_i),
        .x_q (operand_x_q),
        .w_i (operand_w_i),
        .w_q (operand_w_q),
        .p_i (product_i),
        .p_q (product_q)
    );

    // STATE WORDS
    // A bin's state is taken from the staging buffer two cycles after its demodulation issue,
    // when the base's state memory gave it, and written at its correction issue.
    // The lanes' write enables are equal, and dont_touch keeps each one a net of its own for a later metal change.
    (* keep, dont_touch = "true" *) wire state_write = issue_real && issue_pass == PASS_CORRECT;

    // A frame in the abort gap still drives from its updated state, but the state is not stored.
    wire state_store = state_write & ~frame_gap_hold;

    wire [31:0] state_read_i;
    wire [31:0] state_read_q;

    // LEAK
    // The leak is taken off while the read data wait for stage A, which then has one add left.
    wire [31:0] leak_i = $signed(state_read_i) >>> leak_shift;
    wire [31:0] leak_q = $signed(state_read_q) >>> leak_shift;

    reg [31:0] leaked_i;
    reg [31:0] leaked_q;

    always @(posedge clk) begin
        leaked_i <= state_read_i - leak_i;
        leaked_q <= state_read_q - leak_q;
    end

    // A STAGE
    wire [31:0] product_wide_i = {{14{product_i[17]}}, product_i};
    wire [31:0] product_wide_q = {{14{product_q[17]}}, product_q};
    wire [31:0] integrated_i   = leaked_i + product_wide_i;
    wire [31:0] integrated_q   = leaked_q + product_wide_q;

    reg [31:0] a_i;
    reg [31:0] a_q;

    always @(posedge clk) begin
        a_i <= integrate ? integrated_i : product_wide_i;
        a_q <= integrate ? integrated_q : product_wide_q;
    end

    // R STAGE
    always @(posedge clk) begin
        r_i <= a_i;
        r_q <= a_q;
    end

    // PARTIAL SUM
    // One running sum serves every cavity, because a cavity's first remodulation
    // lands in the cycle after the harmonic sum has taken the previous total.
    wire partial_enable = accumulate && !(last_slot_idle && accumulate_last);
    wire partial_clk;

    cfb_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_enable),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    wire [SUM_WIDTH-1:0] remod_i = {{(SUM_WIDTH - 18){a_i[17]}}, a_i[17:0]};
    wire [SUM_WIDTH-1:0] remod_q = {{(SUM_WIDTH - 18){a_q[17]}}, a_q[17:0]};

    always @(posedge partial_clk) begin
        partial_i <= accumulate_first ? remod_i : partial_i + remod_i;
        partial_q <= accumulate_first ? remod_q : partial_q + remod_q;
    end

    // MERGED MEMORY
    // Host accesses take port 0 in the cycles in which the base's coefficient memory served
    // them, those that the lane's coefficient reads leave free.
    reg       host_busy;
    reg [1:0] host_wait;
    reg       host_reading;
    reg       host_capture;

    wire host_serve = host_request && !host_busy && !coef_read && !sweep_active;
    wire [31:0] host_data;

    cfb_lane_mem u_memory (
        .clk             (clk),
        .reset_n         (reset_n),
        .sweep_active    (sweep_active),
        .sweep_address   (sweep_address),
        .coef_read       (coef_read),
        .coef_address    ({active_bank, coef_cavity, coef_slot[3:0]}),
        .ahead_read      (ahead_read),
        .ahead_address   (ahead_address),
        .coef_data       (coef_data),
        .stage_pop       (stage_pop),
        .stage_load_i    (stage_load_i),
        .stage_load_q    (stage_load_q),
        .stage_i         (state_read_i),
        .stage_q         (state_read_q),
        .store           (state_store),
        .store_address   ({issue_cavity, issue_slot[3:0]}),
        .store_i         (r_i),
        .store_q         (r_q),
        .host_serve      (host_serve),
        .host_write      (host_write),
        .host_address    ({host_address[7:5], host_address[3:0]}),
        .host_write_data (host_write_data),
        .host_data       (host_data)
    );

    // HOST PORT
    // The request stays high until host_done, so busy holds until it falls.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            host_busy    <= 1'b0;
            host_wait    <= 2'd0;
            host_reading <= 1'b0;
            host_capture <= 1'b0;
            host_done    <= 1'b0;
        end else begin
            host_busy    <= host_serve || (host_busy && host_request);
            host_wait    <= {host_wait[0], host_serve};
            host_reading <= host_serve && !host_write;
            host_capture <= host_reading;
            host_done    <= host_wait[1];
        end
    end

    wire host_read_clk;

    cfb_clock_gate u_host_gate (
        .clk         (clk),
        .enable      (host_capture),
        .test_enable (test_enable),
        .gated_clk   (host_read_clk)
    );

    always @(posedge host_read_clk) begin
        host_read_data <= host_data;
    end

endmodule
