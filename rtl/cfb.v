// Top level of the comb feedback processor.
module cfb #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        probe_valid,
    input  wire [31:0] probe_data,
    input  wire [1:0]  probe_cavity,
    input  wire        probe_turn,
    input  wire        probe_gap,

    output wire        drive_valid,
    output wire [31:0] drive_data,
    output wire [1:0]  drive_cavity,
    output wire        drive_turn,
    output wire        drive_gap,

    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out
);

    localparam SLOTS       = (32 + LANES - 1) / LANES;
    localparam UPDATES     = 4 * SLOTS;
    localparam GROUPS      = (UPDATES + 4) / 5;
    localparam LANE_PERIOD = 15 * GROUPS;
    localparam SUM_WIDTH   = 18 + $clog2(SLOTS);

    localparam [5:0] LANE_INDEXES = {2'd2, 2'd1, 2'd0};

    // SCAN
    // The chains are stitched in the layout, so scan_in is not read before then.
    assign scan_out = 9'd0;

    // RESETS
    wire core_reset_n;
    wire apb_reset_n;
    wire apb_released_n;
    wire core_link_reset_n;
    wire apb_link_reset_n;
    wire apb_core_reset_n;
    wire link_reset_pin_n = rst_n & apb_presetn;

    cfb_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .released_n  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    cfb_reset_sync u_apb_reset (
        .clk         (apb_pclk),
        .reset_n_in  (apb_presetn),
        .scan_mode   (scan_mode),
        .reset_n_out (apb_reset_n),
        .released_n  (apb_released_n)
    );

    cfb_reset_sync u_core_link_reset (
        .clk         (clk),
        .reset_n_in  (link_reset_pin_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_link_reset_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .released_n  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // The APB end of the link leaves reset with the register file, on the same synchronizer
    // flop, or later when rst_n is released last, so that an access that the register file
    // takes always finds the link out of reset.
    cfb_reset_sync u_apb_link_reset (
        .clk         (apb_pclk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (apb_core_reset_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .released_n  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign apb_link_reset_n = apb_reset_n & apb_core_reset_n;

    // PROBE RECEIVER
    wire        core_ready;
    wire [1:0]  sample_cavity;
    wire [31:0] sample_data;
    wire        frame_start;
    wire [4:0]  frame_index;
    wire [5:0]  frame_slot;
    wire        frame_turn;
    wire        frame_gap;
    wire        take_valid;
    wire        drop_valid;
    wire [5:0]  drop_slot;
    wire        err_order;
    wire        err_spread;
    wire        err_overrun;
    wire        err_turn;
    wire        err_mismatch;

    cfb_probe_rx #(
        .LANE_PERIOD (LANE_PERIOD)
    ) u_probe_rx (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .core_ready    (core_ready),
        .probe_valid   (probe_valid),
        .probe_data    (probe_data),
        .probe_cavity  (probe_cavity),
        .probe_turn    (probe_turn),
        .probe_gap     (probe_gap),
        .sample_cavity (sample_cavity),
        .sample_data   (sample_data),
        .frame_start   (frame_start),
        .frame_index   (frame_index),
        .frame_slot    (frame_slot),
        .frame_turn    (frame_turn),
        .frame_gap     (frame_gap),
        .take_valid    (take_valid),
        .drop_valid    (drop_valid),
        .drop_slot     (drop_slot),
        .err_order     (err_order),
        .err_spread    (err_spread),
        .err_overrun   (err_overrun),
        .err_turn      (err_turn),
        .err_mismatch  (err_mismatch)
    );

    // BIN SEQUENCER
    wire       sweep_active;
    wire [7:0] sweep_address;
    wire       issue_valid;
    wire [1:0] issue_pass;
    wire [1:0] issue_cavity;
    wire [4:0] issue_slot;
    wire [4:0] issue_phase;
    wire       coef_read;
    wire [1:0] coef_cavity;
    wire [4:0] coef_slot;
    wire       integrate;
    wire       accumulate;
    wire       accumulate_first;
    wire       accumulate_last;
    wire       sum_ready;
    wire [1:0] sum_ready_cavity;
    wire       frame_gap_hold;

    cfb_bin_seq #(
        .LANES  (LANES),
        .SLOTS  (SLOTS),
        .GROUPS (GROUPS)
    ) u_bin_seq (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .frame_start      (frame_start),
        .frame_index      (frame_index),
        .frame_gap        (frame_gap),
        .sweep_active     (sweep_active),
        .sweep_address    (sweep_address),
        .core_ready       (core_ready),
        .issue_valid      (issue_valid),
        .issue_pass       (issue_pass),
        .issue_cavity     (issue_cavity),
        .issue_slot       (issue_slot),
        .issue_phase      (issue_phase),
        .sample_cavity    (sample_cavity),
        .coef_read        (coef_read),
        .coef_cavity      (coef_cavity),
        .coef_slot        (coef_slot),
        .integrate        (integrate),
        .accumulate       (accumulate),
        .accumulate_first (accumulate_first),
        .accumulate_last  (accumulate_last),
        .sum_ready        (sum_ready),
        .sum_ready_cavity (sum_ready_cavity),
        .frame_gap_hold   (frame_gap_hold)
    );

    // LANES
    // An array of instances keeps every lane at the path u_lane[k].
    wire                       active_bank;
    wire [3:0]                 leak_shift;
    wire [LANES-1:0]           host_request;
    wire                       host_write;
    wire [7:0]                 host_address;
    wire [31:0]                host_write_data;
    wire [LANES-1:0]           host_done;
    wire [32*LANES-1:0]        host_read_data;
    wire [LANES*SUM_WIDTH-1:0] partial_i;
    wire [LANES*SUM_WIDTH-1:0] partial_q;
    wire [2*LANES-1:0]         lane_indexes = LANE_INDEXES[2*LANES-1:0];

    cfb_lane #(
        .LANES     (LANES),
        .SLOTS     (SLOTS),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_lane [LANES-1:0] (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .test_enable      (scan_en),
        .lane_index       (lane_indexes),
        .issue_valid      (issue_valid),
        .issue_pass       (issue_pass),
        .issue_cavity     (issue_cavity),
        .issue_slot       (issue_slot),
        .issue_phase      (issue_phase),
        .coef_read        (coef_read),
        .coef_cavity      (coef_cavity),
        .coef_slot        (coef_slot),
        .integrate        (integrate),
        .accumulate       (accumulate),
        .accumulate_first (accumulate_first),
        .accumulate_last  (accumulate_last),
        .sweep_active     (sweep_active),
        .sweep_address    (sweep_address),
        .frame_gap_hold   (frame_gap_hold),
        .sample_data      (sample_data),
        .frame_index      (frame_index),
        .active_bank      (active_bank),
        .leak_shift       (leak_shift),
        .host_request     (host_request),
        .host_write       (host_write),
        .host_address     (host_address),
        .host_write_data  (host_write_data),
        .host_done        (host_done),
        .host_read_data   (host_read_data),
        .partial_i        (partial_i),
        .partial_q        (partial_q)
    );

    // HARMONIC SUM
    wire        sum_valid;
    wire [1:0]  sum_cavity;
    wire [31:0] sum_data;

    // The saturation strobe has no reader until the sticky flags of revision B are added.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        sum_saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    cfb_harm_sum #(
        .LANES     (LANES),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_harm_sum (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .test_enable      (scan_en),
        .sum_ready        (sum_ready),
        .sum_ready_cavity (sum_ready_cavity),
        .partial_i        (partial_i),
        .partial_q        (partial_q),
        .sum_valid        (sum_valid),
        .sum_cavity       (sum_cavity),
        .sum_data         (sum_data),
        .sum_saturated    (sum_saturated)
    );

    // ALIGNMENT DELAY
    wire [5:0] frame_delay;

    cfb_align #(
        .LANE_PERIOD (LANE_PERIOD),
        .SLOTS       (SLOTS)
    ) u_align (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .test_enable  (scan_en),
        .frame_start  (frame_start),
        .start_slot   (frame_slot),
        .frame_turn   (frame_turn),
        .frame_gap    (frame_gap),
        .frame_delay  (frame_delay),
        .take_valid   (take_valid),
        .drop_valid   (drop_valid),
        .drop_slot    (drop_slot),
        .sum_valid    (sum_valid),
        .sum_cavity   (sum_cavity),
        .sum_data     (sum_data),
        .drive_valid  (drive_valid),
        .drive_data   (drive_data),
        .drive_cavity (drive_cavity),
        .drive_turn   (drive_turn),
        .drive_gap    (drive_gap)
    );

    // REGISTER FILE
    cfb_regs #(
        .LANES (LANES)
    ) u_regs (
        .apb_pclk          (apb_pclk),
        .apb_reset_n       (apb_reset_n),
        .apb_released_n    (apb_released_n),
        .apb_link_reset_n  (apb_link_reset_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .core_link_reset_n (core_link_reset_n),
        .test_enable       (scan_en),
        .core_ready        (core_ready),
        .frame_start       (frame_start),
        .frame_turn        (frame_turn),
        .err_order         (err_order),
        .err_spread        (err_spread),
        .err_overrun       (err_overrun),
        .err_turn          (err_turn),
        .err_mismatch      (err_mismatch),
        .active_bank       (active_bank),
        .leak_shift        (leak_shift),
        .frame_delay       (frame_delay),
        .host_request      (host_request),
        .host_write        (host_write),
        .host_address      (host_address),
        .host_write_data   (host_write_data),
        .host_done         (host_done),
        .host_read_data    (host_read_data)
    );

endmodule
