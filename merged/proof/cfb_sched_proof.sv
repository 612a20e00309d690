// Proof harness for the merged memory schedule: receiver, sequencer, schedule and three lanes.
module cfb_sched_proof (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        probe_valid,
    input  wire [31:0] probe_data,
    input  wire [1:0]  probe_cavity,
    input  wire        probe_turn,
    input  wire        probe_gap,

    input  wire        active_bank,
    input  wire [3:0]  leak_shift,
    input  wire [2:0]  host_request,
    input  wire        host_write,
    input  wire [7:0]  host_address,
    input  wire [31:0] host_write_data
);

    localparam LANES       = 3;
    localparam SLOTS       = 11;
    localparam GROUPS      = 9;
    localparam LANE_PERIOD = 15 * GROUPS;
    localparam SUM_WIDTH   = 18 + $clog2(SLOTS);
`ifdef SHORT_QUEUE
    localparam QUEUE_DEPTH = 5;
`else
    localparam QUEUE_DEPTH = 6;
`endif
    localparam STAGE_DEPTH = 5;

    // RESET
    // The first cycle is a core reset, and reset_n stays free after it.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            first_cycle_reset: assume (!reset_n);
        end
    end

    // PROBE RECEIVER
    wire        core_ready;
    wire [1:0]  sample_cavity;
    wire [31:0] sample_data;
    wire        frame_start;
    wire [4:0]  frame_index;
    wire        frame_gap;

    cfb_probe_rx #(
        .LANE_PERIOD (LANE_PERIOD)
    ) u_probe_rx (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (1'b0),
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
        .frame_slot    (),
        .frame_turn    (),
        .frame_gap     (frame_gap),
        .drop_valid    (),
        .drop_slot     (),
        .err_order     (),
        .err_spread    (),
        .err_overrun   (),
        .err_turn      (),
        .err_mismatch  ()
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
    wire       frame_gap_hold;

    cfb_bin_seq #(
        .LANES  (LANES),
        .SLOTS  (SLOTS),
        .GROUPS (GROUPS)
    ) u_bin_seq (
        .clk              (clk),
        .reset_n          (reset_n),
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
        .sum_ready        (),
        .sum_ready_cavity (),
        .frame_gap_hold   (frame_gap_hold)
    );

    // MEMORY SCHEDULE
    wire       ahead_read;
    wire [6:0] ahead_address;
    wire       stage_pop;
    wire [4:0] stage_load_i;
    wire [4:0] stage_load_q;

    cfb_mem_sched #(
        .SLOTS  (SLOTS),
        .GROUPS (GROUPS)
    ) u_mem_sched (
        .clk           (clk),
        .reset_n       (reset_n),
        .frame_start   (frame_start),
        .ahead_read    (ahead_read),
        .ahead_address (ahead_address),
        .stage_pop     (stage_pop),
        .stage_load_i  (stage_load_i),
        .stage_load_q  (stage_load_q)
    );

    wire [2:0] stage_count_i = u_mem_sched.count_i;
    wire [2:0] stage_count_q = u_mem_sched.count_q;

    staging_count_i_range: assert property (@(posedge clk) stage_count_i <= STAGE_DEPTH);
    staging_count_q_range: assert property (@(posedge clk) stage_count_q <= STAGE_DEPTH);

    // DEMODULATION ISSUES
    // The bin that each demodulation issue names, two cycles on, when stage L takes it.
    reg [1:0] demod_delay;
    reg [5:0] demod_bin_1;
    reg [5:0] demod_bin_2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            demod_delay <= 2'd0;
        end else begin
            demod_delay <= {demod_delay[0], issue_valid & (issue_pass == 2'd0)};
        end
    end

    always @(posedge clk) begin
        demod_bin_1 <= {issue_cavity, issue_slot[3:0]};
        demod_bin_2 <= demod_bin_1;
    end

    demod_pops: assert property (@(posedge clk) !demod_delay[1] || stage_pop);

    // The sweep leaves the staging buffer with group 0's five bins at zero, the swept value.
    reg [2:0] swept_left;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            swept_left <= 3'd5;
        end else if (stage_pop && swept_left != 3'd0) begin
            swept_left <= swept_left - 3'd1;
        end
    end

    wire       swept_pop    = swept_left != 3'd0;
    wire [5:0] swept_bin    = 6'd5 - {3'd0, swept_left};
    wire [7:0] expected_i   = {2'b00, demod_bin_2};
    wire [7:0] expected_q   = {2'b01, demod_bin_2};

    swept_bins: assert property (@(posedge clk) !(demod_delay[1] && swept_pop) || demod_bin_2 == swept_bin);

    // FRAME INVARIANTS
    // The induction needs the long-lived state spelled out: the sequencer, the schedule's copy
    // of its counters and the receiver's lane period all follow the cycle of the frame, and so
    // do the bin cursors. The shorter delay lines are left to the depth of the induction.
    localparam [5:0] BINS       = 4 * SLOTS;
    localparam [7:0] LAST_CYCLE = LANE_PERIOD - 1;

    function automatic [6:0] bin_of(input [6:0] index);
        reg [6:0] cavity;
        reg [6:0] slot;
        begin
            cavity = index / SLOTS;
            slot   = index % SLOTS;
            bin_of = {cavity[1:0], slot[4:0]};
        end
    endfunction

    function automatic [5:0] capped(input [5:0] count);
        capped = (count > BINS) ? BINS : count;
    endfunction

    wire       running     = u_bin_seq.running;
    wire [1:0] pass        = u_bin_seq.pass;
    wire [2:0] position    = u_bin_seq.position;
    wire [3:0] group       = u_bin_seq.group;
    wire [7:0] frame_cycle = 8'd15 * group + 8'd5 * pass + {5'd0, position};

    frame_sequencer_range: assert property (@(posedge clk) running
        ? pass <= 2'd2 && position <= 3'd4 && group < GROUPS
        : pass == 2'd0 && position == 3'd0 && (group == 4'd0 || group == GROUPS));

    frame_schedule_counters: assert property (@(posedge clk) {u_mem_sched.running, u_mem_sched.pass,
        u_mem_sched.position, u_mem_sched.group} == {running, pass, position, group});

    // Bin cursors
    wire [5:0] group_base   = 6'd5 * group;
    wire [5:0] demod_done   = capped(group_base + ((pass == 2'd0) ? {3'd0, position} : 6'd5));
    wire [5:0] correct_done = capped(group_base + ((pass == 2'd0) ? 6'd0 : (pass == 2'd1) ? {3'd0, position} : 6'd5));
    wire [5:0] remod_done   = capped(group_base + ((pass == 2'd2) ? {3'd0, position} : 6'd0));

    frame_demod_cursor: assert property (@(posedge clk) {u_bin_seq.demod_cavity, u_bin_seq.demod_slot}
        == (running ? bin_of(demod_done) : 7'd0));
    frame_correct_cursor: assert property (@(posedge clk) {u_bin_seq.correct_cavity, u_bin_seq.correct_slot}
        == (running ? bin_of(correct_done) : 7'd0));
    frame_remod_cursor: assert property (@(posedge clk) {u_bin_seq.remod_cavity, u_bin_seq.remod_slot}
        == (running ? bin_of(remod_done) : 7'd0));

    // Read-ahead cursor: ten reads a group, for the next group, the last group's for group 0
    wire [3:0] ahead_done  = (pass == 2'd0) ? ((position > 3'd3) ? 4'd3 : {1'b0, position})
                           : (pass == 2'd1) ? ((position == 3'd4) ? 4'd4 : 4'd3)
                           : 4'd5 + {1'b0, position};
    wire [5:0] ahead_base  = (group == GROUPS - 1) ? 6'd0 : 6'd5 * (group + 4'd1);
    wire [6:0] ahead_bin   = bin_of(ahead_base + {3'd0, ahead_done[3:1]});
    wire [6:0] ahead_state = {u_mem_sched.ahead_region, u_mem_sched.ahead_cavity, u_mem_sched.ahead_slot};

    frame_ahead_cursor: assert property (@(posedge clk) ahead_state
        == (running ? {ahead_done[0], ahead_bin[6:5], ahead_bin[3:0]} : 7'd5));

    // Staging and queue contents
    wire [3:0] group_cycle = 4'd5 * pass + {1'b0, position};
    wire [2:0] group_pops  = (group_cycle < 4'd3) ? 3'd0 : (group_cycle > 4'd7) ? 3'd5 : group_cycle[2:0] - 3'd2;
    wire [5:0] next_pop    = running ? group_base + {3'd0, group_pops} : 6'd0;

    function automatic [31:0] staged_word(input region, input [2:0] entry);
        reg [5:0] index;
        reg [6:0] bin;
        begin
            index = next_pop + {3'd0, entry};
            index = (index > BINS) ? index - BINS - 6'd1 : index;
            bin   = bin_of(index);
            staged_word = ({3'd0, entry} < {3'd0, swept_left}) ? 32'd0 : {1'b1, 24'd0, region, bin[6:5], bin[3:0]};
        end
    endfunction

    // Queue length in each cycle of a group, at worst, with serves five cycles apart. A case
    // statement here would become a ROM, whose contents the induction leaves free.
    function automatic [2:0] queue_bound(input [3:0] cycle);
        queue_bound = (cycle == 4'd10 || cycle == 4'd11) ? 3'd6
                    : (cycle == 4'd9 || cycle == 4'd12)  ? 3'd5
                    : (cycle == 4'd8 || cycle == 4'd13)  ? 3'd4
                    : (cycle == 4'd7 || cycle == 4'd14)  ? 3'd3
                    : (cycle <= 4'd1 || cycle == 4'd6)   ? 3'd2
                    : (cycle == 4'd2)                    ? 3'd1
                    : 3'd0;
    endfunction

    function automatic [5:0] bin_index(input [5:0] bin);
        bin_index = SLOTS * bin[5:4] + bin[3:0];
    endfunction

    function automatic recent_bin(input [5:0] bin);
        reg [6:0] back_1;
        reg [6:0] back_2;
        reg [6:0] back_3;
        begin
            back_1 = bin_of({1'b0, correct_done} + {1'b0, BINS} - 7'd1);
            back_2 = bin_of({1'b0, correct_done} + {1'b0, BINS} - 7'd2);
            back_3 = bin_of({1'b0, correct_done} + {1'b0, BINS} - 7'd3);
            recent_bin = bin == {back_1[6:5], back_1[3:0]} || bin == {back_2[6:5], back_2[3:0]}
                      || bin == {back_3[6:5], back_3[3:0]};
        end
    endfunction

    // Sweep and receiver
    wire sweep_state  = u_bin_seq.sweep_active;
    wire hunting      = u_probe_rx.hunting;
    wire lane_active  = u_probe_rx.lane_active;
    wire [7:0] lane_left = u_probe_rx.lane_left;

    frame_sweep_ready: assert property (@(posedge clk) core_ready == !sweep_state);
    frame_sweep_quiet: assert property (@(posedge clk) !sweep_state || hunting
        && u_mem_sched.pop_delay == 2'd0 && u_mem_sched.load_delay == 2'd0);
    swept_start: assert property (@(posedge clk) !sweep_state || swept_left == 3'd5);
    frame_hunting_quiet: assert property (@(posedge clk) !hunting || !u_probe_rx.building && !u_probe_rx.waiting
        && !lane_active && !frame_start && !running);

    wire lane_fresh = lane_active && lane_left == LAST_CYCLE && frame_start;

    frame_lane_period: assert property (@(posedge clk) (running && frame_cycle < LAST_CYCLE)
        ? lane_active && lane_left == LAST_CYCLE - 8'd1 - frame_cycle && !frame_start
        : lane_fresh || !lane_active && !frame_start);

    // Staging buffer at rest
    wire stage_rest = !running && u_mem_sched.pop_delay == 2'd0 && u_mem_sched.load_delay == 2'd0;

    // Counts with the loads and pops in flight: five a bin, less a pop for each demodulation
    // issue, plus a word for each state word read ahead.
    wire [1:0] pop_delay     = u_mem_sched.pop_delay;
    wire [1:0] load_delay    = u_mem_sched.load_delay;
    wire [1:0] region_delay  = u_mem_sched.region_delay;
    wire [2:0] loads_i       = {2'd0, load_delay[0] & ~region_delay[0]} + {2'd0, load_delay[1] & ~region_delay[1]};
    wire [2:0] loads_q       = {2'd0, load_delay[0] & region_delay[0]} + {2'd0, load_delay[1] & region_delay[1]};
    wire [2:0] pops_due      = {2'd0, pop_delay[0]} + {2'd0, pop_delay[1]};
    wire [2:0] demods_done   = (pass == 2'd0) ? position : 3'd5;
    wire [3:0] settled_i     = running ? 4'd5 + {1'b0, ahead_done[3:1] + {2'd0, ahead_done[0]}} - {1'b0, demods_done} : 4'd5;
    wire [3:0] settled_q     = running ? 4'd5 + {1'b0, ahead_done[3:1]} - {1'b0, demods_done} : 4'd5;

    staging_settled: assert property (@(posedge clk) {1'b0, stage_count_i} + {1'b0, loads_i} == settled_i + {1'b0, pops_due}
        && {1'b0, stage_count_q} + {1'b0, loads_q} == settled_q + {1'b0, pops_due});
    staging_rest_count: assert property (@(posedge clk) !stage_rest || stage_count_i == 3'd5 && stage_count_q == 3'd5);
    swept_range: assert property (@(posedge clk) running
        ? swept_left == 3'd0 || frame_cycle < 8'd3 && swept_left == 3'd5
            || frame_cycle >= 8'd3 && frame_cycle < 8'd7 && swept_left == 3'd7 - frame_cycle[2:0]
        : swept_left == 3'd0 || swept_left == 3'd5);

    // LANES
    wire [LANES-1:0] host_done;

    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [1:0] INDEX = lane;

            wire [31:0]          host_read_data;
            wire [SUM_WIDTH-1:0] partial_i;
            wire [SUM_WIDTH-1:0] partial_q;

            cfb_lane #(
                .LANES     (LANES),
                .SLOTS     (SLOTS),
                .SUM_WIDTH (SUM_WIDTH)
            ) u_lane (
                .clk              (clk),
                .reset_n          (reset_n),
                .test_enable      (1'b0),
                .lane_index       (INDEX),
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
                .ahead_read       (ahead_read),
                .ahead_address    (ahead_address),
                .stage_pop        (stage_pop),
                .stage_load_i     (stage_load_i),
                .stage_load_q     (stage_load_q),
                .sample_data      (sample_data),
                .frame_index      (frame_index),
                .active_bank      (active_bank),
                .leak_shift       (leak_shift),
                .host_request     (host_request[lane]),
                .host_write       (host_write),
                .host_address     (host_address),
                .host_write_data  (host_write_data),
                .host_done        (host_done[lane]),
                .host_read_data   (host_read_data),
                .partial_i        (partial_i),
                .partial_q        (partial_q)
            );

`ifdef SHORT_QUEUE
            defparam u_lane.u_memory.QUEUE_DEPTH = QUEUE_DEPTH;

`endif
            // HOST REQUEST
            // A request that falls before its host_done was cleared by a link reset, and stays
            // low for four cycles at least: the reset synchronizer and the request synchronizer
            // of the crossing each take two edges before a new request can arrive.
            reg       request_open = 1'b0;
            reg [1:0] request_quiet = 2'd0;

            wire request_cut = request_open & ~host_request[lane];

            always @(posedge clk) begin
                request_open  <= host_request[lane] & ~host_done[lane];
                request_quiet <= request_cut ? 2'd3 : request_quiet - {1'b0, request_quiet != 2'd0};
            end

            always_comb begin
                if (request_quiet != 2'd0) begin
                    link_reset_quiet: assume (!host_request[lane]);
                end
            end

            // Serves at least five cycles apart
            reg [3:0] serve_history = 4'd0;

            always @(posedge clk) begin
                serve_history <= {serve_history[2:0], u_lane.host_serve};
            end

            host_spacing: assert property (@(posedge clk) !u_lane.host_serve || serve_history == 4'd0);

            // WRITE QUEUE
            wire [2:0] queue_count = u_lane.u_memory.queue_count;
            wire       queue_take  = u_lane.u_memory.queue_take;
            wire       queue_has   = u_lane.u_memory.queue_has;
            wire       store       = u_lane.u_memory.store;
            wire [5:0] store_bin   = u_lane.u_memory.store_address;

            queue_depth: assert property (@(posedge clk) queue_count <= QUEUE_DEPTH);
            queue_load: assert property (@(posedge clk) queue_count <= (running ? queue_bound(group_cycle) : 3'd2));
            queue_underflow: assert property (@(posedge clk) !queue_take || queue_has || store);

            // PORT 1 READS
            // A state word read ahead must not be waiting in the write queue, nor be stored in
            // the same cycle, or the staging buffer would take the old word.
            wire [QUEUE_DEPTH-1:0] queued_read;
            wire [QUEUE_DEPTH-1:0] queued_recent;
            wire [QUEUE_DEPTH-1:0] queued_order;

            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
                wire [6:0] address = u_lane.u_memory.queued_address[entry];
                wire       held    = queue_count > entry;
                wire [2:0] behind  = queue_count - 3'd1 - entry;

                assign queued_read[entry]   = held && address == ahead_address;
                assign queued_recent[entry] = !held || recent_bin(address[5:0]) && address[6] == !behind[0];

                // Oldest first, each bin's I word before its Q word
                if (entry + 1 < QUEUE_DEPTH) begin : g_next
                    wire [6:0] next = u_lane.u_memory.queued_address[entry + 1];

                    assign queued_order[entry] = queue_count <= entry + 1
                        || (address[6] ? bin_index(next[5:0]) > bin_index(address[5:0]) : next[5:0] == address[5:0]);
                end else begin : g_last
                    assign queued_order[entry] = 1'b1;
                end
            end

            wire stale_read = ahead_read & ((|queued_read) | store & (ahead_address[5:0] == store_bin));

            read_after_write: assert property (@(posedge clk) !stale_read);

            // Staged words: the bins from the next pop on, in read-ahead order, zero while the
            // sweep's entries last.
            wire [31:0] staged_i_0 = u_lane.u_memory.staged_i[0];
            wire [31:0] staged_i_1 = u_lane.u_memory.staged_i[1];
            wire [31:0] staged_i_2 = u_lane.u_memory.staged_i[2];
            wire [31:0] staged_i_3 = u_lane.u_memory.staged_i[3];
            wire [31:0] staged_i_4 = u_lane.u_memory.staged_i[4];
            wire [31:0] staged_q_0 = u_lane.u_memory.staged_q[0];
            wire [31:0] staged_q_1 = u_lane.u_memory.staged_q[1];
            wire [31:0] staged_q_2 = u_lane.u_memory.staged_q[2];
            wire [31:0] staged_q_3 = u_lane.u_memory.staged_q[3];
            wire [31:0] staged_q_4 = u_lane.u_memory.staged_q[4];

            staging_words: assert property (@(posedge clk) sweep_state
               || (stage_count_i <= 3'd0 || staged_i_0 == staged_word(1'b0, 3'd0))
               && (stage_count_i <= 3'd1 || staged_i_1 == staged_word(1'b0, 3'd1))
               && (stage_count_i <= 3'd2 || staged_i_2 == staged_word(1'b0, 3'd2))
               && (stage_count_i <= 3'd3 || staged_i_3 == staged_word(1'b0, 3'd3))
               && (stage_count_i <= 3'd4 || staged_i_4 == staged_word(1'b0, 3'd4))
               && (stage_count_q <= 3'd0 || staged_q_0 == staged_word(1'b1, 3'd0))
               && (stage_count_q <= 3'd1 || staged_q_1 == staged_word(1'b1, 3'd1))
               && (stage_count_q <= 3'd2 || staged_q_2 == staged_word(1'b1, 3'd2))
               && (stage_count_q <= 3'd3 || staged_q_3 == staged_word(1'b1, 3'd3))
               && (stage_count_q <= 3'd4 || staged_q_4 == staged_word(1'b1, 3'd4)));

            // Queued words: bins of the last three corrections.
            queue_words: assert property (@(posedge clk) &queued_recent && &queued_order);

            // STAGED BIN ORDER
            // Port 1 returns its own address as the data, so the head words name the bin they
            // were read from.
            wire [31:0] stage_i = u_lane.u_memory.stage_i;
            wire [31:0] stage_q = u_lane.u_memory.stage_q;

            staged_bin_i: assert property (@(posedge clk) !demod_delay[1]
                || (swept_pop ? stage_i == 32'd0 : stage_i == {1'b1, 23'd0, expected_i}));
            staged_bin_q: assert property (@(posedge clk) !demod_delay[1]
                || (swept_pop ? stage_q == 32'd0 : stage_q == {1'b1, 23'd0, expected_q}));
        end
    endgenerate

endmodule
