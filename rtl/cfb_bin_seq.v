// Bin sequencer: memory sweep after reset, then the issue schedule that all lanes follow in lockstep.
module cfb_bin_seq #(
    parameter LANES  = 2,
    parameter SLOTS  = 16,
    parameter GROUPS = 13
) (
    input  wire       clk,
    input  wire       reset_n,

    input  wire       frame_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0] frame_index,   // bit 4 unused at an even lane count
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire       frame_gap,

    output reg        sweep_active,
    output reg  [7:0] sweep_address,
    output reg        core_ready,

    output wire       issue_valid,
    output wire [1:0] issue_pass,
    output wire [1:0] issue_cavity,
    output wire [4:0] issue_slot,
    output wire [4:0] issue_phase,
    output wire [1:0] sample_cavity,

    output wire       coef_read,
    output wire [1:0] coef_cavity,
    output wire [4:0] coef_slot,

    output wire       integrate,
    output wire       accumulate,
    output wire       accumulate_first,
    output wire       accumulate_last,

    output wire       sum_ready,
    output wire [1:0] sum_ready_cavity,

    (* keep *) output reg frame_gap_hold
);

    /* verilator lint_off WIDTHTRUNC */
    localparam [2:0] LAST_GROUP_SIZE = 4 * SLOTS - 5 * (GROUPS - 1);
    localparam [3:0] LAST_GROUP      = GROUPS - 1;
    localparam [4:0] LAST_SLOT       = SLOTS - 1;
    /* verilator lint_on WIDTHTRUNC */

    localparam [1:0] PASS_DEMOD   = 2'd0;
    localparam [1:0] PASS_CORRECT = 2'd1;
    localparam [1:0] PASS_REMOD   = 2'd2;

    // SWEEP
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sweep_active  <= 1'b1;
            sweep_address <= 8'd0;
            core_ready    <= 1'b0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_active <= 1'b0;
                core_ready   <= 1'b1;
            end
        end
    end

    // FRAME GAP HOLD
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_gap_hold <= 1'b0;
        end else if (frame_start) begin
            frame_gap_hold <= frame_gap;
        end
    end

    // SCHEDULE
    // Each group issues five demodulations, five corrections and five remodulations.
    reg       running;
    reg [1:0] pass;
    reg [2:0] position;
    reg [3:0] group;

    wire last_position = position == 3'd4;
    wire last_pass     = pass == PASS_REMOD;
    wire last_group    = group == LAST_GROUP;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running  <= 1'b0;
            pass     <= PASS_DEMOD;
            position <= 3'd0;
            group    <= 4'd0;
        end else if (frame_start) begin
            running  <= 1'b1;
            pass     <= PASS_DEMOD;
            position <= 3'd0;
            group    <= 4'd0;
        end else if (running) begin
            position <= last_position ? 3'd0 : position + 3'd1;
            if (last_position) begin
                pass <= last_pass ? PASS_DEMOD : pass + 2'd1;
                if (last_pass) begin
                    group <= group + 4'd1;
                    if (last_group) begin
                        running <= 1'b0;
                    end
                end
            end
        end
    end

    assign issue_valid = running && !(last_group && position >= LAST_GROUP_SIZE);
    assign issue_pass  = pass;

    // BIN CURSORS
    // Each pass visits the updates in the same order, cavity by cavity, so it keeps its own cursor.
    reg [1:0] demod_cavity;
    reg [4:0] demod_slot;
    reg [1:0] correct_cavity;
    reg [4:0] correct_slot;
    reg [1:0] remod_cavity;
    reg [4:0] remod_slot;

    wire demod_step   = issue_valid && pass == PASS_DEMOD;
    wire correct_step = issue_valid && pass == PASS_CORRECT;
    wire remod_step   = issue_valid && pass == PASS_REMOD;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            demod_cavity   <= 2'd0;
            demod_slot     <= 5'd0;
            correct_cavity <= 2'd0;
            correct_slot   <= 5'd0;
            remod_cavity   <= 2'd0;
            remod_slot     <= 5'd0;
        end else if (frame_start) begin
            demod_cavity   <= 2'd0;
            demod_slot     <= 5'd0;
            correct_cavity <= 2'd0;
            correct_slot   <= 5'd0;
            remod_cavity   <= 2'd0;
            remod_slot     <= 5'd0;
        end else begin
            if (demod_step) begin
                demod_slot   <= (demod_slot == LAST_SLOT) ? 5'd0 : demod_slot + 5'd1;
                demod_cavity <= demod_cavity + {1'b0, demod_slot == LAST_SLOT};
            end
            if (correct_step) begin
                correct_slot   <= (correct_slot == LAST_SLOT) ? 5'd0 : correct_slot + 5'd1;
                correct_cavity <= correct_cavity + {1'b0, correct_slot == LAST_SLOT};
            end
            if (remod_step) begin
                remod_slot   <= (remod_slot == LAST_SLOT) ? 5'd0 : remod_slot + 5'd1;
                remod_cavity <= remod_cavity + {1'b0, remod_slot == LAST_SLOT};
            end
        end
    end

    // SLOT PHASES
    // The phase (slot*n) steps by n from slot to slot, which keeps the multiply out of the
    // lanes' issue path. The lanes multiply it by LANES modulo 32, so at an even lane count
    // its top bit would never be read and is not kept.
    localparam PHASE_WIDTH = (LANES % 2 == 0) ? 4 : 5;

    reg [PHASE_WIDTH-1:0] demod_phase;
    reg [PHASE_WIDTH-1:0] remod_phase;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            demod_phase <= {PHASE_WIDTH{1'b0}};
            remod_phase <= {PHASE_WIDTH{1'b0}};
        end else if (frame_start) begin
            demod_phase <= {PHASE_WIDTH{1'b0}};
            remod_phase <= {PHASE_WIDTH{1'b0}};
        end else begin
            if (demod_step) begin
                demod_phase <= (demod_slot == LAST_SLOT) ? {PHASE_WIDTH{1'b0}} : demod_phase + frame_index[PHASE_WIDTH-1:0];
            end
            if (remod_step) begin
                remod_phase <= (remod_slot == LAST_SLOT) ? {PHASE_WIDTH{1'b0}} : remod_phase + frame_index[PHASE_WIDTH-1:0];
            end
        end
    end

    wire [PHASE_WIDTH-1:0] slot_phase = (pass == PASS_DEMOD) ? demod_phase : remod_phase;

    if (PHASE_WIDTH == 5) begin : g_full_phase
        assign issue_phase = slot_phase;
    end else begin : g_half_phase
        assign issue_phase = {1'b0, slot_phase};
    end

    assign issue_cavity  = (pass == PASS_DEMOD)   ? demod_cavity
                         : (pass == PASS_CORRECT) ? correct_cavity
                         : remod_cavity;
    assign issue_slot    = (pass == PASS_DEMOD)   ? demod_slot
                         : (pass == PASS_CORRECT) ? correct_slot
                         : remod_slot;
    assign sample_cavity = demod_cavity;

    // COEFFICIENT READS
    // The coefficient is read three cycles after the demodulation issue, two before the correction.
    reg [2:0] coef_valid_delay;
    reg [6:0] coef_bin_delay [0:2];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coef_valid_delay <= 3'd0;
        end else begin
            coef_valid_delay <= {coef_valid_delay[1:0], demod_step};
        end
    end

    always @(posedge clk) begin
        coef_bin_delay[0] <= {demod_cavity, demod_slot};
        coef_bin_delay[1] <= coef_bin_delay[0];
        coef_bin_delay[2] <= coef_bin_delay[1];
    end

    assign coef_read   = coef_valid_delay[2];
    assign coef_cavity = coef_bin_delay[2][6:5];
    assign coef_slot   = coef_bin_delay[2][4:0];

    // LATER STAGES
    // The lanes run in lockstep, so one set of flags tells them all what stages A and R hold.
    reg [3:0] remod_valid_delay;
    reg [3:0] remod_first_delay;
    reg [4:0] remod_last_delay;
    reg [1:0] sum_cavity_delay [0:4];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            remod_valid_delay <= 4'd0;
            remod_first_delay <= 4'd0;
            remod_last_delay  <= 5'd0;
        end else begin
            remod_valid_delay <= {remod_valid_delay[2:0], remod_step};
            remod_first_delay <= {remod_first_delay[2:0], remod_step && remod_slot == 5'd0};
            remod_last_delay  <= {remod_last_delay[3:0], remod_step && remod_slot == LAST_SLOT};
        end
    end

    always @(posedge clk) begin
        sum_cavity_delay[0] <= remod_cavity;
        sum_cavity_delay[1] <= sum_cavity_delay[0];
        sum_cavity_delay[2] <= sum_cavity_delay[1];
        sum_cavity_delay[3] <= sum_cavity_delay[2];
        sum_cavity_delay[4] <= sum_cavity_delay[3];
    end

    assign integrate        = coef_valid_delay[2];
    assign accumulate       = remod_valid_delay[3];
    assign accumulate_first = remod_first_delay[3];
    assign accumulate_last  = remod_last_delay[3];

    // CAVITY TOTALS
    // A cavity's partial sums are complete five cycles after its last remodulation issue.
    assign sum_ready        = remod_last_delay[4];
    assign sum_ready_cavity = sum_cavity_delay[4];

endmodule
