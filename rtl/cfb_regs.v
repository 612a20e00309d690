// APB register file and its core half: configuration, apply, status and the coefficient window.
module cfb_regs #(
    parameter LANES = 2
) (
    // APB SIDE
    input  wire                  apb_pclk,
    input  wire                  apb_reset_n,
    input  wire                  apb_released_n,   // apb_reset_n without the scan bypass
    input  wire                  apb_link_reset_n,
    input  wire                  apb_psel,
    input  wire                  apb_penable,
    input  wire                  apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]           apb_paddr,       // bits [1:0] are not decoded
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]           apb_pwdata,
    output wire [31:0]           apb_prdata,
    output wire                  apb_pready,
    output wire                  apb_pslverr,
    // CORE SIDE
    input  wire                  clk,
    input  wire                  core_reset_n,
    input  wire                  core_link_reset_n,
    input  wire                  test_enable,
    input  wire                  core_ready,
    input  wire                  frame_start,
    input  wire                  frame_turn,
    input  wire                  err_order,
    input  wire                  err_spread,
    input  wire                  err_overrun,
    input  wire                  err_turn,
    input  wire                  err_mismatch,
    output reg                   active_bank,
    output reg  [3:0]            leak_shift,
    output wire [5:0]            frame_delay,
    output reg  [LANES-1:0]      host_request,
    output reg                   host_write,
    output wire [7:0]            host_address,
    output reg  [31:0]           host_write_data,
    input  wire [LANES-1:0]      host_done,
    input  wire [32*LANES-1:0]   host_read_data
);

    localparam [9:0] WORD_ID     = 10'h000;
    localparam [9:0] WORD_CONFIG = 10'h001;
    localparam [9:0] WORD_APPLY  = 10'h002;
    localparam [9:0] WORD_STATUS = 10'h003;
    localparam [9:0] WORD_CLEAR  = 10'h004;

    localparam [1:0] OP_APPLY = 2'd0;
    localparam [1:0] OP_CLEAR = 2'd1;
    localparam [1:0] OP_READ  = 2'd2;
    localparam [1:0] OP_WRITE = 2'd3;

    localparam [31:0] ID_VALUE   = 32'h43464200 | (LANES << 4);
    localparam [4:0]  LANE_COUNT = LANES[4:0];

    // ADDRESS DECODE
    wire [9:0] word = apb_paddr[11:2];
    wire       access = apb_psel & apb_penable;

    wire id_hit     = (word == WORD_ID);
    wire config_hit = (word == WORD_CONFIG);
    wire apply_hit  = (word == WORD_APPLY);
    wire status_hit = (word == WORD_STATUS);
    wire clear_hit  = (word == WORD_CLEAR);
    wire coef_hit   = (apb_paddr[11:10] == 2'b01);
    wire map_hit    = id_hit | config_hit | apply_hit | status_hit | clear_hit | coef_hit;

    // CORE STATUS SYNCHRONIZERS
    // These run without reset so that STATUS is true in the first access after an APB reset.
    reg  [4:0] sticky_error;
    reg        apply_pending;
    wire [4:0] sticky_sync;
    wire       bank_sync;
    wire       pending_sync;
    wire       ready_sync;

    cfb_sync #(
        .WIDTH (8)
    ) u_status_sync (
        .clk      (apb_pclk),
        .reset_n  (1'b1),
        .data_in  ({core_ready, apply_pending, active_bank, sticky_error}),
        .data_out ({ready_sync, pending_sync, bank_sync, sticky_sync})
    );

    // APB ACCESS CHECKS
    wire needs_core   = (apply_hit | clear_hit) & apb_pwrite & apb_pwdata[0] | coef_hit;
    wire core_window  = apply_hit | clear_hit | coef_hit;
    wire write_denied = apb_pwrite & (id_hit | status_hit | config_hit & (apb_pwdata[13:8] == 6'd1));
    wire quick_error  = ~map_hit | write_denied | core_window & ~ready_sync;

    reg        result_refused;   // core domain
    reg [31:0] core_read_data;   // core domain
    reg        waiting;
    reg        result_ready;
    reg        result_error;
    reg [31:0] read_result;
    wire       link_busy;
    wire       link_done;
    wire       core_access = access & needs_core & ready_sync | access & waiting;
    wire       link_start  = core_access & ~waiting;

    always @(posedge apb_pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            waiting      <= 1'b0;
            result_ready <= 1'b0;
            result_error <= 1'b0;
        end else begin
            if (link_start) begin
                waiting <= 1'b1;
            end else if (result_ready) begin
                waiting <= 1'b0;
            end

            // A request that disappears without an acknowledgement was cleared by a link reset.
            // The error is set when the request starts and only the acknowledgement clears
            // it, so result_ready alone reads link_busy, and result_error alone link_done:
            // a link reset that reaches them on different edges still ends with PSLVERR.
            if (waiting & ~result_ready & ~link_busy) begin
                result_ready <= 1'b1;
            end else if (result_ready) begin
                result_ready <= 1'b0;
            end

            if (link_start) begin
                result_error <= 1'b1;
            end else if (link_done) begin
                result_error <= result_refused;
            end
        end
    end

    // The response takes the synchronized reset even in scan mode, to avoid a path
    // from the reset pin straight through to apb_pready and apb_pslverr.
    assign apb_pready  = ~apb_released_n | ~core_access | result_ready;
    assign apb_pslverr = ~apb_released_n | access & ~core_access & quick_error | result_ready & result_error;

    // CONFIG
    reg        config_bank;
    reg [3:0]  config_leak;
    reg [5:0]  config_delay;
    wire       config_write = access & config_hit & apb_pwrite & ~write_denied;
    wire       config_clk;

    cfb_clock_gate u_config_gate (
        .clk         (apb_pclk),
        .enable      (config_write),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            config_bank  <= 1'b0;
            config_leak  <= 4'd0;
            config_delay <= 6'd0;
        end else begin
            config_bank  <= apb_pwdata[0];
            config_leak  <= apb_pwdata[7:4];
            config_delay <= apb_pwdata[13:8];
        end
    end

    // HELD REQUEST
    reg  [1:0]  held_op;
    reg  [7:0]  held_index;
    reg  [31:0] held_write_data;
    wire        held_clk;

    cfb_clock_gate u_held_gate (
        .clk         (apb_pclk),
        .enable      (link_start),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_op         <= coef_hit ? {1'b1, apb_pwrite} : {1'b0, clear_hit};
        held_index      <= apb_paddr[9:2];
        held_write_data <= apb_pwdata;
    end

    // READ RESULT
    // Taken in the edge that sets result_ready, from held data: after an acknowledgement
    // link_busy has been low for a cycle, and without one result_error stays set.
    wire result_clk;

    cfb_clock_gate u_result_gate (
        .clk         (apb_pclk),
        .enable      (waiting & ~result_ready & ~link_busy),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        read_result <= core_read_data;
    end

    // READ DATA
    (* keep *) wire status_select;

    wire [31:0] status_word = {13'd0, ready_sync, pending_sync, bank_sync, 11'd0, sticky_sync};
    wire [31:0] config_word = {18'd0, config_delay, config_leak, 3'd0, config_bank};
    wire        id_select     = id_hit & ~apb_pwrite;
    wire        config_select = config_hit & ~apb_pwrite;
    wire        coef_select   = coef_hit & result_ready & ~result_error & ~apb_pwrite;

    assign status_select = status_hit & ~apb_pwrite;

    assign apb_prdata = ({32{id_select}} & ID_VALUE)
                      | ({32{config_select}} & config_word)
                      | ({32{status_select}} & status_word)
                      | ({32{coef_select}} & read_result);

    // REQUEST CROSSING
    wire link_request;
    wire link_serve;

    cfb_handshake u_link (
        .source_clk     (apb_pclk),
        .source_reset_n (apb_link_reset_n),
        .start          (link_start),
        .busy           (link_busy),
        .done           (link_done),
        .target_clk     (clk),
        .target_reset_n (core_link_reset_n),
        .request        (link_request),
        .serve          (link_serve)
    );

    // CORE CAPTURE
    reg         accepted;
    reg  [1:0]  core_op;
    reg  [7:0]  host_index;
    reg         pending_at_arrival;
    wire        arrive = link_request & ~accepted;
    wire        capture_clk;

    cfb_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (arrive),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    // The request fields have no reset. Only accepted and host_request clear
    // at a link reset, and that can only cancel an action, whereas a reset that
    // reached core_op before accepted could turn a CLEAR into an apply.
    always @(posedge capture_clk) begin
        core_op            <= held_op;
        host_index         <= held_index;
        host_write         <= (held_op == OP_WRITE);
        pending_at_arrival <= apply_pending;
        host_write_data    <= held_write_data;
    end

    // CORE SERVICE
    wire [4:0] host_bin  = host_index[4:0];
    wire [4:0] host_lane = host_bin % LANE_COUNT;
    wire [4:0] host_slot = host_bin / LANE_COUNT;

    assign host_address = {host_index[7:5], host_slot};

    // A request that arrives during the memory sweep is refused here as well,
    // because the register file can still see the old CORE_READY for a few
    // cycles after a short core reset.
    wire act            = accepted & ~(|host_request);
    wire apply_serve    = act & (core_op == OP_APPLY);
    wire apply_accept   = apply_serve & ~pending_at_arrival & core_ready;
    // A CLEAR acts in the cycle after its arrival, cycle K, as every request does. clear_taken,
    // a flop of the core's own reset on the falling edge of clk, takes it from accepted in the
    // middle of K, so that the sticky errors all take the clear from one flop that no link
    // reset clears. accepted is a single flop that a link reset can only clear, and an
    // arrival that a skewed link reset invents has cleared it again long before that edge.
    // dont_touch keeps the status clear a net of its own, which the saturation flags of a later metal change need.
    reg clear_taken;

    always @(negedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            clear_taken <= 1'b0;
        end else begin
            clear_taken <= accepted & (core_op == OP_CLEAR);
        end
    end

    (* keep, dont_touch = "true" *) wire clear_now = clear_taken & core_ready;
    wire coef_act       = act & core_op[1];
    wire write_refused  = host_write & ((host_index[7] == active_bank) | apply_pending);
    wire coef_issue     = coef_act & ~write_refused & core_ready;
    wire host_finish    = |(host_request & host_done);

    reg [LANES-1:0] lane_select;
    integer         lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_select[lane] = (host_lane == lane[4:0]);
        end
    end

    assign link_serve = act & ~coef_issue | host_finish;

    always @(posedge clk or negedge core_link_reset_n) begin
        if (!core_link_reset_n) begin
            accepted     <= 1'b0;
            host_request <= {LANES{1'b0}};
        end else begin
            if (arrive) begin
                accepted <= 1'b1;
            end else if (link_serve) begin
                accepted <= 1'b0;
            end

            if (host_finish) begin
                host_request <= {LANES{1'b0}};
            end else if (coef_issue) begin
                host_request <= lane_select;
            end
        end
    end

    // result_refused has no reset. The APB end reads it at the edge where done_held is high,
    // and done_held takes another reset tree: a link reset that cleared result_refused first
    // would turn a refusal into OKAY. It is written whenever a request acts, before the
    // acknowledgement that carries it can leave.
    always @(posedge clk) begin
        if (act) begin
            result_refused <= apply_serve & pending_at_arrival | coef_act & write_refused | ~core_ready;
        end
    end

    // COEFFICIENT READ RESULT
    wire        read_clk;

    cfb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (host_finish & (core_op == OP_READ)),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        core_read_data <= host_read_data[32*host_lane +: 32];
    end

    // ACTIVE CONFIGURATION
    reg        pending_bank;
    reg [3:0]  pending_leak;
    reg [5:0]  pending_delay;
    reg [5:0]  active_delay;
    wire       apply_now = frame_start & frame_turn & apply_pending;
    wire       pending_clk;
    wire       active_clk;

    // Every arrival samples CONFIG while no apply is pending, so an accepted apply finds it loaded.
    cfb_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (arrive & ~apply_pending),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_bank  <= config_bank;
        pending_leak  <= config_leak;
        pending_delay <= config_delay;
    end

    cfb_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (apply_now),
        .test_enable (test_enable),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_bank  <= 1'b0;
            leak_shift   <= 4'd0;
            active_delay <= 6'd0;
        end else begin
            active_bank  <= pending_bank;
            leak_shift   <= pending_leak;
            active_delay <= pending_delay;
        end
    end

    assign frame_delay = apply_now ? pending_delay : active_delay;

    // STICKY ERRORS AND APPLY STATE
    wire [4:0] error_now = {err_mismatch, err_turn, err_overrun, err_spread, err_order};

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sticky_error  <= 5'd0;
            apply_pending <= 1'b0;
        end else begin
            sticky_error <= (sticky_error & ~{5{clear_now}}) | error_now;
            if (apply_accept) begin
                apply_pending <= 1'b1;
            end else if (apply_now) begin
                apply_pending <= 1'b0;
            end
        end
    end

endmodule
