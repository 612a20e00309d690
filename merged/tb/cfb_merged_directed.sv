// Directed bench that drives the merged-memory derivative and revision B alike and compares their ports.
`timescale 1ns/1ps
module cfb_tb;

    // CONSTANTS
    localparam real CLK_LOW_NS   = 6.666;
    localparam real CLK_HIGH_NS  = 6.667;
    localparam real PERIOD_NS    = CLK_LOW_NS + CLK_HIGH_NS;
    localparam real APB_HALF_NS  = 20.0;
    localparam real APB_PHASE_NS = 7.1;
    localparam real LOOK_NS      = 0.2;       // outputs compared this long before every clock edge
    localparam int  LANES        = 3;
    localparam int  LANE_PERIOD  = 135;
    localparam int  GROUP_CYCLES = 15;
    localparam int  LAST_GROUP   = 8;
    localparam int  TAKE_CYCLES  = 257;       // cycle of the rst_n rise to the first cavity 0 beat that can be taken
    localparam int  QUEUE_SPEC   = 6;
    localparam int  APB_TIMEOUT  = 64;
    localparam int  MAX_SHOWN    = 3;         // differences printed in each case
    localparam int  SWEEP_LIMIT  = 1200;      // coefficient accesses allowed for the serve sweep

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CONFIG = 12'h004;
    localparam logic [11:0] ADDR_APPLY  = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_COEF   = 12'h400;
    localparam int          STATUS_PENDING = 17;
    localparam int          STATUS_READY   = 18;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        probe_valid = 1'b0;
    logic [31:0] probe_data = '0;
    logic [1:0]  probe_cavity = '0;
    logic        probe_turn = 1'b0;
    logic        probe_gap = 1'b0;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;

    wire         test_drive_valid;
    wire  [31:0] test_drive_data;
    wire  [1:0]  test_drive_cavity;
    wire         test_drive_turn;
    wire         test_drive_gap;
    wire  [31:0] test_apb_prdata;
    wire         test_apb_pready;
    wire         test_apb_pslverr;
    wire  [8:0]  test_scan_out;

    wire         reference_drive_valid;
    wire  [31:0] reference_drive_data;
    wire  [1:0]  reference_drive_cavity;
    wire         reference_drive_turn;
    wire         reference_drive_gap;
    wire  [31:0] reference_apb_prdata;
    wire         reference_apb_pready;
    wire         reference_apb_pslverr;
    wire  [8:0]  reference_scan_out;

    // DESIGNS
    merged_cfb u_test (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (probe_data),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (test_drive_valid),
        .drive_data   (test_drive_data),
        .drive_cavity (test_drive_cavity),
        .drive_turn   (test_drive_turn),
        .drive_gap    (test_drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (test_apb_prdata),
        .apb_pready   (test_apb_pready),
        .apb_pslverr  (test_apb_pslverr),
        .scan_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (9'd0),
        .scan_out     (test_scan_out)
    );

    reference_cfb u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (probe_data),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (reference_drive_valid),
        .drive_data   (reference_drive_data),
        .drive_cavity (reference_drive_cavity),
        .drive_turn   (reference_drive_turn),
        .drive_gap    (reference_drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (reference_apb_prdata),
        .apb_pready   (reference_apb_pready),
        .apb_pslverr  (reference_apb_pslverr),
        .scan_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (9'd0),
        .scan_out     (reference_scan_out)
    );

    // The APB master and the drive count follow the derivative, whose ports are compared.
    wire        apb_pready  = test_apb_pready;
    wire        apb_pslverr = test_apb_pslverr;
    wire [31:0] apb_prdata  = test_apb_prdata;

    // PROBES INTO THE DESIGNS
    // These only place the cases and record the serves. Only the ports decide whether the
    // two designs agree.
    wire             sched_running  = u_test.u_mem_sched.running;
    wire [1:0]       sched_pass     = u_test.u_mem_sched.pass;
    wire [2:0]       sched_position = u_test.u_mem_sched.position;
    wire [3:0]       sched_group    = u_test.u_mem_sched.group;
    wire [LANES-1:0] lane_request   = u_test.host_request;
    wire [LANES-1:0] lane_serve     = {u_test.u_lane[2].host_serve, u_test.u_lane[1].host_serve,
                                       u_test.u_lane[0].host_serve};
    wire [LANES-1:0] lane_store     = {u_test.u_lane[2].u_memory.store, u_test.u_lane[1].u_memory.store,
                                       u_test.u_lane[0].u_memory.store};
    wire [2:0]       queue_count_0  = u_test.u_lane[0].u_memory.queue_count;
    wire [2:0]       queue_count_1  = u_test.u_lane[1].u_memory.queue_count;
    wire [2:0]       queue_count_2  = u_test.u_lane[2].u_memory.queue_count;
    wire             test_gap_hold  = u_test.frame_gap_hold;
    wire             frame_start    = u_reference.frame_start;
    wire             frame_gap      = u_reference.frame_gap;
    wire             drop_valid     = u_reference.drop_valid;
    wire             active_bank    = u_reference.active_bank;
    wire             hunting        = u_reference.u_probe_rx.hunting;
    wire             frame_waiting  = u_reference.u_probe_rx.waiting;
    wire             apply_pending  = u_reference.u_regs.apply_pending;

    // RUN STATE
    int    cycle = 0;                 // cycle n begins on rising edge n of clk
    bit    armed = 1'b0;
    int    cases = 0;
    int    failures = 0;
    string case_name = "power-on";
    int    case_compared = 0;
    int    case_differences = 0;
    int    case_errors = 0;
    string first_difference;
    int    case_beats = 0;
    int    case_nonzero = 0;
    int    total_differences = 0;

    function automatic void harness_error(string message);
        case_errors++;
        $display("FAIL harness in %s, cycle %0d: %s", case_name, cycle, message);
    endfunction

    // COMPARISON
    function automatic void compare_field(string name, string edge_name, logic [31:0] test, logic [31:0] reference);
        string message;
        if (test === reference)
            return;
        message = $sformatf("%s differs at %0.3f ns in cycle %0d, before the %s: %h in the derivative, %h in revision B",
                            name, $realtime, cycle, edge_name, test, reference);
        case_differences++;
        total_differences++;
        if (case_differences == 1)
            first_difference = message;
        if (case_differences <= MAX_SHOWN)
            $display("difference in %s: %s", case_name, message);
    endfunction

    function automatic void compare_outputs(string edge_name);
        if (!armed)
            return;
        compare_field("drive_valid", edge_name, 32'(test_drive_valid), 32'(reference_drive_valid));
        compare_field("drive_data", edge_name, test_drive_data, reference_drive_data);
        compare_field("drive_cavity", edge_name, 32'(test_drive_cavity), 32'(reference_drive_cavity));
        compare_field("drive_turn", edge_name, 32'(test_drive_turn), 32'(reference_drive_turn));
        compare_field("drive_gap", edge_name, 32'(test_drive_gap), 32'(reference_drive_gap));
        compare_field("apb_prdata", edge_name, test_apb_prdata, reference_apb_prdata);
        compare_field("apb_pready", edge_name, 32'(test_apb_pready), 32'(reference_apb_pready));
        compare_field("apb_pslverr", edge_name, 32'(test_apb_pslverr), 32'(reference_apb_pslverr));
        compare_field("scan_out", edge_name, 32'(test_scan_out), 32'(reference_scan_out));
    endfunction

    // CLOCKS
    // Both clocks compare the ports just before each of their edges, when the inputs
    // have settled.
    initial begin : core_clock
        forever begin
            #(CLK_LOW_NS - LOOK_NS);
            compare_outputs("rising edge of clk");
            if (armed)
                case_compared++;
            #(LOOK_NS);
            cycle = cycle + 1;
            clk = 1'b1;
            #(CLK_HIGH_NS - LOOK_NS);
            compare_outputs("falling edge of clk");
            #(LOOK_NS);
            clk = 1'b0;
        end
    end

    initial begin : apb_clock
        #(APB_PHASE_NS);
        forever begin
            apb_pclk = 1'b1;
            #(APB_HALF_NS - LOOK_NS);
            compare_outputs("falling edge of apb_pclk");
            #(LOOK_NS);
            apb_pclk = 1'b0;
            #(APB_HALF_NS - LOOK_NS);
            compare_outputs("rising edge of apb_pclk");
            #(LOOK_NS);
        end
    end

    task automatic wait_cycle(int at);
        while (cycle < at)
            @(posedge clk);
    endtask

    // PROBE DRIVER
    // A beat planned for cycle p is driven at the falling edge in cycle p and sampled at
    // the end of it.
    typedef struct {
        logic [1:0]  cavity;
        logic        turn;
        logic        gap;
        logic [31:0] data;
    } beat_t;

    beat_t plan [int];

    function automatic void plan_beat(int at, logic [1:0] cavity, logic turn, logic gap);
        beat_t beat;
        if (at <= cycle)
            harness_error($sformatf("beat for cycle %0d planned too late", at));
        if (plan.exists(at))
            harness_error($sformatf("two beats planned for cycle %0d", at));
        beat.cavity = cavity;
        beat.turn = turn;
        beat.gap = gap;
        beat.data = $urandom;
        plan[at] = beat;
    endfunction

    // Four beats back to back from p0, returning the cycle of the cavity 3 beat
    function automatic int plan_frame(int p0, logic turn, logic gap = 1'b0);
        for (int c = 0; c < 4; c++)
            plan_beat(p0 + c, 2'(c), turn, gap);
        return p0 + 3;
    endfunction

    always @(negedge clk) begin
        if (plan.exists(cycle)) begin
            probe_valid = 1'b1;
            probe_cavity = plan[cycle].cavity;
            probe_turn = plan[cycle].turn;
            probe_gap = plan[cycle].gap;
            probe_data = plan[cycle].data;
            plan.delete(cycle);
        end else begin
            probe_valid = 1'b0;
            probe_cavity = '0;
            probe_turn = 1'b0;
            probe_gap = 1'b0;
            probe_data = '0;
        end
    end

    // MONITOR
    // Taken in the middle of each cycle from the designs' hierarchy.
    int starts [$];                  // cycles of frame_start in the case
    int gap_starts = 0;
    int back_to_back = 0;            // starts a lane period after the previous one
    int waited = 0;                  // cycles with a complete frame waiting for the lanes
    int drops = 0;
    int gap_stores = 0;              // state stores of the derivative in a gap frame
    int bank_changes [$];            // cycles in which the active bank changed
    int apply_served = -1;           // cycle in which APPLY_PENDING rose
    int apply_served_group = -1;
    int apply_served_position = -1;
    int queue_case_greatest = 0;
    int queue_greatest = 0;
    int queue_greatest_cycle = -1;   // group cycle at which the greatest depth was first seen
    bit last_active_bank = 1'b0;
    bit last_apply_pending = 1'b0;
    logic [LANES-1:0] last_request = '0;

    // Serve record, index 0 for groups 0 to 7 and 1 for the last group
    bit serve_record_on = 1'b0;
    int arrivals [2][GROUP_CYCLES];
    int serves [2][GROUP_CYCLES];
    int idle_arrivals = 0;
    int idle_serves = 0;
    int serve_total = 0;
    int served_at [2][GROUP_CYCLES];   // group cycle of the serve of the last request in each
    int last_arrival = -1;
    int arrival_kind [LANES];
    int arrival_position [LANES];

    function automatic int group_cycle();
        if (!sched_running)
            return -1;
        return 5 * int'(sched_pass) + int'(sched_position);
    endfunction

    function automatic int group_kind();
        return (sched_group == 4'(LAST_GROUP)) ? 1 : 0;
    endfunction

    always @(negedge clk) begin
        int depth;
        int position;

        position = group_cycle();
        if (armed) begin
            // frames
            if (frame_start === 1'b1) begin
                if (starts.size() > 0 && cycle - starts[$] == LANE_PERIOD)
                    back_to_back++;
                starts.push_back(cycle);
                if (frame_gap === 1'b1)
                    gap_starts++;
            end
            if (frame_waiting === 1'b1)
                waited++;
            if (drop_valid === 1'b1)
                drops++;
            if (test_gap_hold === 1'b1 && sched_running && lane_store != '0)
                gap_stores++;

            // applies
            if (active_bank !== last_active_bank) begin
                bank_changes.push_back(cycle);
                last_active_bank = active_bank;
            end
            if (apply_pending === 1'b1 && !last_apply_pending) begin
                apply_served = cycle;
                apply_served_group = sched_running ? int'(sched_group) : -1;
                apply_served_position = position;
            end
            last_apply_pending = (apply_pending === 1'b1);

            // write queue
            depth = int'(queue_count_0);
            if (int'(queue_count_1) > depth)
                depth = int'(queue_count_1);
            if (int'(queue_count_2) > depth)
                depth = int'(queue_count_2);
            if (depth > queue_case_greatest)
                queue_case_greatest = depth;
            if (depth > queue_greatest) begin
                queue_greatest = depth;
                queue_greatest_cycle = position;
            end

            // register file requests and serves
            if (lane_request != '0 && last_request == '0)
                last_arrival = cycle;
            if (serve_record_on) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (lane_request[lane] === 1'b1 && last_request[lane] !== 1'b1) begin
                        arrival_kind[lane] = group_kind();
                        arrival_position[lane] = position;
                        if (position < 0)
                            idle_arrivals++;
                        else
                            arrivals[group_kind()][position]++;
                    end
                    if (lane_serve[lane] === 1'b1) begin
                        serve_total++;
                        if (position < 0)
                            idle_serves++;
                        else
                            serves[group_kind()][position]++;
                        if (arrival_position[lane] >= 0)
                            served_at[arrival_kind[lane]][arrival_position[lane]] = position;
                    end
                end
            end
            last_request = lane_request;
        end
    end

    // DRIVE COUNT
    always @(negedge clk) begin
        if (armed && test_drive_valid === 1'b1) begin
            case_beats++;
            if (test_drive_data !== '0)
                case_nonzero++;
        end
    end

    // APB MASTER
    // Inputs change at the falling edge of apb_pclk, and the response is sampled 1 ns
    // before the rising edge that ends the access phase.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits);
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : '0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #(APB_HALF_NS - 1.0);
            if (apb_pready === 1'b1 || waits == APB_TIMEOUT)
                break;
            waits++;
            @(negedge apb_pclk);
        end
        if (apb_pready !== 1'b1)
            harness_error($sformatf("APB access to %h never ended", address));
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        apb_access(1'b1, address, value, rdata, error, waits);
        if (error !== 1'b0)
            harness_error($sformatf("%s: write of %h to %h refused", what, value, address));
    endtask

    task automatic reg_read(input logic [11:0] address, input string what, output logic [31:0] value);
        logic error;
        int   waits;
        apb_access(1'b0, address, '0, value, error, waits);
        if (error !== 1'b0)
            harness_error($sformatf("%s: read of %h refused", what, address));
    endtask

    function automatic logic [11:0] coef_address(int bank, int index);
        return ADDR_COEF + 12'(4 * (128 * bank + index));
    endfunction

    // Every coefficient of a bank, random. The bank must be idle.
    task automatic load_bank(int bank);
        for (int index = 0; index < 128; index++)
            reg_write(coef_address(bank, index), $urandom, "coefficient load");
    endtask

    task automatic request_apply(int bank, int leak, int delay);
        reg_write(ADDR_CONFIG, {18'd0, 6'(delay), 4'(leak), 3'd0, 1'(bank)}, "CONFIG");
        reg_write(ADDR_APPLY, 32'h1, "APPLY");
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        for (int poll = 0; poll < 100; poll++) begin
            reg_read(ADDR_STATUS, "STATUS", status);
            if (status[STATUS_READY] === 1'b1)
                return;
        end
        harness_error("CORE_READY never rose");
    endtask

    // RESETS
    // rst_n rises a quarter period after a falling edge of clk, in the cycle returned.
    task automatic core_reset(output int rise_cycle);
        plan.delete();
        @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b0;
        repeat (8)
            @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        rise_cycle = cycle;
    endtask

    // CASES
    task automatic begin_case(string name);
        case_name = name;
        case_compared = 0;
        case_differences = 0;
        case_errors = 0;
        first_difference = "";
        case_beats = 0;
        case_nonzero = 0;
        queue_case_greatest = 0;
        clear_counts();
    endtask

    // Frame, drop and apply counts start again after a case's own preparation.
    function automatic void clear_counts();
        starts.delete();
        gap_starts = 0;
        back_to_back = 0;
        waited = 0;
        drops = 0;
        gap_stores = 0;
        bank_changes.delete();
        apply_served = -1;
    endfunction

    // Lets every planned beat play and the last frame's drive leave, then gives the verdict.
    // A case with coefficients in use must have seen nonzero drive data.
    task automatic end_case(bit condition, string details, bit drive_expected = 1'b1);
        bit passed;
        while (plan.num() > 0)
            @(negedge clk);
        repeat (2 * LANE_PERIOD + 60)
            @(negedge clk);
        passed = condition && case_differences == 0 && case_errors == 0 && case_compared > 0
                 && (case_nonzero > 0 || !drive_expected);
        cases++;
        if (!passed)
            failures++;
        $display("%s %s: %s; %0d cycles compared, %0d drive beats, %0d nonzero, write queue at most %0d%s",
                 passed ? "pass" : "FAIL", case_name, details, case_compared, case_beats, case_nonzero,
                 queue_case_greatest,
                 case_differences > 0 ? $sformatf("; %0d differences, the first: %s", case_differences, first_difference)
                                      : "");
    endtask

    // A fresh core with bank 1 loaded and applied at leak 3 by a turn frame, and two frames
    // after it, so that every state word and coefficient in use is nonzero.
    task automatic learned_core(int leak, output int next_p0);
        int rise;
        core_reset(rise);
        wait_core_ready();
        load_bank(1);
        request_apply(1, leak, 0);
        next_p0 = cycle + 20;
        for (int frame = 0; frame < 3; frame++)
            void'(plan_frame(next_p0 + 150 * frame, frame == 0));
        next_p0 += 450;
        wait_cycle(next_p0 - 30);
        clear_counts();
    endtask

    // a: FIRST FRAME AFTER A CORE RESET
    task automatic case_early_beat();
        int rise;
        int p3;
        begin_case("a, turn frame one cycle before the earliest beat");
        core_reset(rise);
        p3 = plan_frame(rise + TAKE_CYCLES - 1, 1'b1);
        wait_cycle(p3 + 20);
        end_case(starts.size() == 0 && hunting === 1'b1,
                 $sformatf("rst_n rose in cycle %0d, cavity 0 beat in c + %0d ignored, %0d frames started",
                           rise, TAKE_CYCLES - 1, starts.size()), 1'b0);
    endtask

    task automatic case_earliest_frame();
        int  rise;
        int  first;
        int  p0;
        int  first_start;
        int  second_start;
        bit  seen_waiting;
        bit  applied;
        begin_case("a, first frame at the earliest beat after a core reset, second frame waiting behind it");
        core_reset(rise);
        clear_counts();
        first = rise + TAKE_CYCLES;
        void'(plan_frame(first, 1'b1));
        void'(plan_frame(first + 4, 1'b0));
        wait_cycle(first + 10);
        seen_waiting = waited > 0;
        wait_cycle(first + 10 + LANE_PERIOD);
        first_start = (starts.size() > 0) ? starts[0] : -1;
        second_start = (starts.size() > 1) ? starts[1] : -1;

        // the next turn frame reads the state that the second frame stored
        wait_core_ready();
        load_bank(1);
        request_apply(1, 3, 0);
        p0 = cycle + 20;
        for (int frame = 0; frame < 5; frame++)
            void'(plan_frame(p0 + 140 * frame, frame == 0));
        wait_cycle(p0 + 10);
        applied = bank_changes.size() == 1;
        end_case(first_start == first + 5 && second_start == first_start + LANE_PERIOD && seen_waiting && applied,
                 $sformatf("rst_n rose in cycle c = %0d, first beat in c + %0d, frame starts in c + %0d and c + %0d, %0d back to back",
                           rise, TAKE_CYCLES, first_start - rise, second_start - rise, back_to_back));
    endtask

    // b: READ-AHEAD AFTER A DROPPED FRAME AND AFTER A GAP FRAME
    task automatic case_dropped_frames();
        int t;
        begin_case("b, first group read ahead after frames dropped by ORDER, SPREAD and OVERRUN");
        learned_core(3, t);
        void'(plan_frame(t, 1'b0));                       // A
        plan_beat(t + 20, 2'd0, 1'b0, 1'b0);              // ORDER, cavity 2 after cavity 0
        plan_beat(t + 22, 2'd2, 1'b0, 1'b0);
        void'(plan_frame(t + 40, 1'b0));                  // B, waits behind A
        plan_beat(t + 160, 2'd0, 1'b0, 1'b0);             // SPREAD, no cavity 3 beat
        plan_beat(t + 161, 2'd1, 1'b0, 1'b0);
        plan_beat(t + 162, 2'd2, 1'b0, 1'b0);
        void'(plan_frame(t + 200, 1'b0));                 // C, waits behind B
        void'(plan_frame(t + 300, 1'b0));                 // D, holds the second buffer
        void'(plan_frame(t + 320, 1'b0));                 // OVERRUN, both buffers held
        void'(plan_frame(t + 420, 1'b0));                 // E, waits behind D
        void'(plan_frame(t + 700, 1'b0));                 // F, lanes idle
        void'(plan_frame(t + 850, 1'b0));
        wait_cycle(t + 1000);
        end_case(drops == 3 && starts.size() == 7 && back_to_back >= 4,
                 $sformatf("%0d frames dropped, %0d started, %0d of them back to back", drops, starts.size(), back_to_back));
    endtask

    task automatic case_gap_frames();
        int t;
        begin_case("b, first group read ahead after frames in the abort gap");
        learned_core(3, t);
        void'(plan_frame(t, 1'b0));                       // A
        void'(plan_frame(t + 40, 1'b0, 1'b1));            // gap, waits behind A
        void'(plan_frame(t + 180, 1'b0, 1'b1));           // gap, waits behind the first gap frame
        void'(plan_frame(t + 320, 1'b0));                 // B, waits behind the second
        void'(plan_frame(t + 600, 1'b0, 1'b1));           // gap, lanes idle
        void'(plan_frame(t + 760, 1'b0));                 // C, lanes idle
        void'(plan_frame(t + 900, 1'b0));
        wait_cycle(t + 1050);
        end_case(gap_starts == 3 && starts.size() == 7 && gap_stores == 0 && back_to_back >= 3,
                 $sformatf("%0d gap frames of %0d started, %0d of them back to back, %0d state stores in gap frames",
                           gap_starts, starts.size(), back_to_back, gap_stores));
    endtask

    // c: FRAMES WAITING BEHIND A BUSY LANE
    task automatic case_waiting_frames();
        int t;
        begin_case("c, eight frames 120 cycles apart, each after the first waiting for the lanes");
        learned_core(3, t);
        for (int frame = 0; frame < 8; frame++)
            void'(plan_frame(t + 120 * frame, 1'b0));
        wait_cycle(t + 8 * LANE_PERIOD + 20);
        end_case(starts.size() == 8 && back_to_back == 7 && drops == 0,
                 $sformatf("%0d frames started, %0d back to back, %0d cycles with a frame waiting", starts.size(),
                           back_to_back, waited));
    endtask

    // d: COEFFICIENT ACCESSES IN EVERY CYCLE OF A GROUP
    // apb_pclk keeps one phase to clk, so frames 137 cycles apart are used to slide the group
    // cycles against it. Each access starts on the falling edge of apb_pclk from which its
    // request, one measured latency later, reaches the lane in a group cycle not yet covered.
    // Requests must arrive in every cycle of groups 0 to 7 and of the last group. The lane
    // serves each in the first cycle without a coefficient read, which never falls in cycles
    // 3 to 6 and falls in cycle 7 only in the last group, whose fifth position is empty.
    function automatic bit serve_possible(int kind, int position);
        if (position >= 3 && position <= 6)
            return 1'b0;
        return position != 7 || kind == 1;
    endfunction

    function automatic bit sweep_covered();
        for (int kind = 0; kind < 2; kind++)
            for (int position = 0; position < GROUP_CYCLES; position++) begin
                if (arrivals[kind][position] == 0)
                    return 1'b0;
                if (serve_possible(kind, position) && serves[kind][position] == 0)
                    return 1'b0;
            end
        return 1'b1;
    endfunction

    // Group kind and cycle that lie ahead cycles from now, or -1 past the frame's end.
    function automatic int predict(int ahead, output int kind);
        int offset;
        kind = 0;
        if (!sched_running)
            return -1;
        offset = GROUP_CYCLES * int'(sched_group) + group_cycle() + ahead;
        if (offset >= LANE_PERIOD)
            return -1;
        kind = (offset / GROUP_CYCLES == LAST_GROUP) ? 1 : 0;
        return offset % GROUP_CYCLES;
    endfunction

    function automatic bit wanted(int kind, int position);
        if (position < 0)
            return 1'b0;
        return arrivals[kind][position] == 0 || (serve_possible(kind, position) && serves[kind][position] == 0);
    endfunction

    function automatic string serve_map(int kind);
        string text = "";
        for (int position = 0; position < GROUP_CYCLES; position++)
            if (arrivals[kind][position] > 0)
                text = {text, $sformatf(" %0d>%0d", position, served_at[kind][position])};
        return text;
    endfunction

    // Cycles from a falling edge of apb_pclk, where an access starts, to its request at the lane.
    task automatic measure_latency(output int latency);
        logic [31:0] value;
        int          start;
        @(negedge apb_pclk);
        start = cycle;
        reg_read(coef_address(1, 0), "coefficient read", value);
        latency = last_arrival - start;
        if (last_arrival < start)
            harness_error("no request seen at the lanes");
    endtask

    // Waits for the falling edge of apb_pclk from which an access reaches the lane in the
    // given cycle of one of groups 0 to 7.
    task automatic wait_access_start(int latency, int position);
        int kind;
        int tries = 0;
        do begin
            @(negedge apb_pclk);
            tries++;
        end while ((predict(latency, kind) != position || kind != 0) && tries < 400);
        if (tries >= 400)
            harness_error($sformatf("no access start found for group cycle %0d", position));
    endtask

    function automatic string position_list(int kind, bit served);
        string text = "";
        for (int position = 0; position < GROUP_CYCLES; position++)
            if ((served ? serves[kind][position] : arrivals[kind][position]) > 0)
                text = {text, $sformatf(" %0d", position)};
        return (text == "") ? " none" : text;
    endfunction

    task automatic case_serve_sweep();
        int          t;
        int          accesses;
        int          index;
        int          start;
        int          target;
        int          target_kind;
        int          latency;
        int          tries;
        bit          wrong_serve;
        logic [31:0] value;
        string       details;
        begin_case("d, coefficient reads and idle bank writes served in every cycle of a group");
        learned_core(3, t);
        for (int frame = 0; frame < 120; frame++)
            void'(plan_frame(t + 137 * frame, 1'b0));
        foreach (arrivals[kind, position]) begin
            arrivals[kind][position] = 0;
            serves[kind][position] = 0;
            served_at[kind][position] = -1;
        end
        idle_arrivals = 0;
        idle_serves = 0;
        serve_total = 0;
        wait_cycle(t + 10);
        serve_record_on = 1'b1;
        measure_latency(latency);
        accesses = 1;

        while (!sweep_covered() && accesses < SWEEP_LIMIT && plan.num() > 8) begin
            tries = 0;
            do begin
                @(negedge apb_pclk);
                target = predict(latency, target_kind);
                tries++;
            end while (!wanted(target_kind, target) && tries < 90);
            start = cycle;
            index = $urandom_range(0, 127);
            if (accesses % 2 == 0)
                reg_write(coef_address(0, index), $urandom, "coefficient write to the idle bank");
            else
                reg_read(coef_address(accesses % 4 == 1 ? 0 : 1, index), "coefficient read", value);
            if (last_arrival >= start)
                latency = last_arrival - start;
            accesses++;
        end
        serve_record_on = 1'b0;
        plan.delete();
        wrong_serve = 1'b0;
        for (int kind = 0; kind < 2; kind++)
            for (int position = 0; position < GROUP_CYCLES; position++)
                if (!serve_possible(kind, position) && serves[kind][position] > 0)
                    wrong_serve = 1'b1;
        details = $sformatf("%0d accesses, %0d serves; groups 0 to 7: requests in%s, served in%s; last group: requests in%s, served in%s; between frames: %0d requests, %0d serves",
                            accesses, serve_total, position_list(0, 1'b0), position_list(0, 1'b1),
                            position_list(1, 1'b0), position_list(1, 1'b1), idle_arrivals, idle_serves);
        $display("serve sweep: %s", details);
        $display("serve sweep, request cycle > serve cycle, groups 0 to 7:%s", serve_map(0));
        $display("serve sweep, request cycle > serve cycle, last group:%s", serve_map(1));
        $display("write queue: greatest depth %0d, specification %0d", queue_case_greatest, QUEUE_SPEC);
        if (!sweep_covered())
            harness_error("the sweep left group cycles without a request or a serve");
        end_case(sweep_covered() && !wrong_serve && queue_case_greatest <= QUEUE_SPEC, details);
    endtask

    // e: APPLY AT A TURN FRAME THAT STARTS IN THE LAST CYCLE OF THE FRAME BEFORE
    // The second frame is complete while the first runs, so that it starts back to back,
    // with the first frame's last group still in the pipeline and its sums still to be
    // written. With early set the APPLY is served before the first frame. Otherwise its
    // access starts in group 7 of the first frame and is served in its last group.
    task automatic case_apply_at_turn(bit early);
        int    t;
        int    turn_start;
        bit    taken_there;
        bit    served_late;
        string served_text;
        begin_case(early ? "e, apply served before the frame ahead of the turn frame, turn frame back to back"
                         : "e, apply served in the last group of the frame ahead of the turn frame, turn frame back to back");
        learned_core(3, t);
        load_bank(0);
        if (early)
            request_apply(0, 5, 2);
        else
            reg_write(ADDR_CONFIG, {18'd0, 6'd2, 4'd5, 3'd0, 1'b0}, "CONFIG");
        t = cycle + 20;
        void'(plan_frame(t, 1'b0));
        void'(plan_frame(t + 40, 1'b1));
        for (int frame = 0; frame < 4; frame++)
            void'(plan_frame(t + 400 + 140 * frame, 1'b0));
        if (!early) begin
            while (!(sched_running && sched_group == 4'd7 && group_cycle() == 0))
                @(negedge clk);
            repeat (10)
                @(negedge clk);
            reg_write(ADDR_APPLY, 32'h1, "APPLY");
        end
        wait_cycle(t + 400);
        turn_start = (starts.size() > 1) ? starts[1] : -1;
        taken_there = bank_changes.size() == 1 && bank_changes[0] == turn_start + 1;
        served_late = apply_served >= 0 && apply_served_group == LAST_GROUP && apply_served < turn_start;
        if (apply_served < 0)
            served_text = "APPLY_PENDING never rose";
        else if (apply_served_group < 0)
            served_text = "APPLY_PENDING rose with the lanes idle";
        else
            served_text = $sformatf("APPLY_PENDING rose in group %0d cycle %0d", apply_served_group, apply_served_position);
        end_case(starts.size() >= 2 && turn_start == starts[0] + LANE_PERIOD && taken_there && (early || served_late),
                 $sformatf("turn frame started %0d cycles after the frame before, active bank changed %0d cycle after its start, %s",
                           turn_start - starts[0], bank_changes.size() > 0 ? bank_changes[0] - turn_start : -1,
                           served_text));
    endtask

    // f: RESETS IN THE MIDDLE OF A GROUP
    // An APB reset around a coefficient write to the idle bank whose request reaches the lane
    // in a chosen cycle of a group, with frames running, then further accesses, an apply and
    // frames. The reset falls 2 ns after the falling edge of clk in its cycle.
    task automatic case_apb_reset(int arrival, int reset_at, string when);
        int          t;
        int          latency;
        int          position;
        int          group;
        int          request_position;
        logic [31:0] rdata;
        logic        error;
        int          waits;
        int          served;
        bit          serving;
        string       outcome;
        begin_case($sformatf("f, APB reset alone %s", when));
        learned_core(3, t);
        for (int frame = 0; frame < 12; frame++)
            void'(plan_frame(t + 140 * frame, 1'b0));
        wait_cycle(t + 300);
        measure_latency(latency);
        wait_access_start(latency, arrival);
        position = -1;
        group = -1;
        request_position = -1;
        served = 0;
        serving = 1'b0;
        fork
            begin
                apb_access(1'b1, coef_address(0, 40), 32'h1357_9bdf, rdata, error, waits);
            end
            begin
                while (lane_request == '0)
                    @(negedge clk);
                request_position = group_cycle();
                while (group_cycle() != reset_at && served < 2) begin
                    if (lane_serve != '0)
                        served++;
                    @(negedge clk);
                end
                serving = lane_serve != '0;
                #2.0;
                apb_presetn = 1'b0;
                position = group_cycle();
                group = int'(sched_group);
            end
        join
        if (served > 0)
            outcome = "served before the reset";
        else if (serving)
            outcome = "reset in the serve cycle";
        else
            outcome = "reset before the serve";
        outcome = {outcome, error === 1'b1 ? ", access refused" : ", access completed"};
        repeat (3)
            @(negedge apb_pclk);
        #5.0;
        apb_presetn = 1'b1;
        repeat (2)
            @(posedge apb_pclk);

        // CONFIG is 0 again, so bank 0 is loaded, applied and read back while frames run.
        load_bank(0);
        request_apply(0, 4, 0);
        void'(plan_frame(cycle + 140, 1'b1));
        for (int frame = 0; frame < 6; frame++)
            void'(plan_frame(cycle + 280 + 140 * frame, 1'b0));
        wait_cycle(cycle + 300);
        for (int index = 38; index < 42; index++)
            reg_read(coef_address(0, index), "coefficient read after the APB reset", rdata);
        end_case(request_position == arrival && position == reset_at && bank_changes.size() == 1,
                 $sformatf("request reached the lane in group cycle %0d, reset fell in group %0d cycle %0d, %s",
                           request_position, group, position, outcome));
    endtask

    // A core reset while frames are written, then the banks loaded again and an apply that
    // the first turn frame after the sweep takes, so that it reads its staged words at leak 3.
    task automatic case_core_reset(int group, int position);
        int t;
        int rise;
        int reset_group;
        int reset_position;
        int queue_at_reset;
        int before_reset;
        begin_case($sformatf("f, core reset alone in group %0d cycle %0d", group, position));
        learned_core(3, t);
        for (int frame = 0; frame < 4; frame++)
            void'(plan_frame(t + 140 * frame, 1'b0));
        wait_cycle(t + 150);
        while (!(sched_running && int'(sched_group) == group && group_cycle() == position))
            @(negedge clk);
        reset_group = int'(sched_group);
        reset_position = group_cycle();
        queue_at_reset = int'(queue_count_0);
        before_reset = case_differences;
        #(PERIOD_NS / 4.0);
        rst_n = 1'b0;
        plan.delete();
        repeat (8)
            @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        rise = cycle;

        // CONFIG still names bank 1 at leak 3
        wait_core_ready();
        load_bank(1);
        clear_counts();
        reg_write(ADDR_APPLY, 32'h1, "APPLY");
        t = cycle + 20;
        for (int frame = 0; frame < 6; frame++)
            void'(plan_frame(t + 140 * frame, frame == 0));
        wait_cycle(t + 6 * 140 + 2 * LANE_PERIOD);
        end_case(reset_group == group && reset_position == position && bank_changes.size() == 1,
                 $sformatf("rst_n fell with %0d words in lane 0's write queue, the first turn frame after the sweep took the apply in cycle c + %0d, %0d differences after the reset",
                           queue_at_reset, bank_changes.size() > 0 ? bank_changes[0] - rise : -1,
                           case_differences - before_reset));
    endtask

    // MAIN
    initial begin : main
        logic [31:0] id;

        void'($urandom(7));

        // power-on reset of both domains, with the clocks running
        repeat (8)
            @(posedge apb_pclk);
        @(negedge clk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (16)
            @(negedge clk);
        armed = 1'b1;
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        repeat (4)
            @(posedge apb_pclk);
        reg_read(ADDR_ID, "ID", id);
        if (id[7:4] != 4'(LANES))
            harness_error($sformatf("ID reads %h", id));

        case_early_beat();
        case_earliest_frame();
        case_dropped_frames();
        case_gap_frames();
        case_waiting_frames();
        case_serve_sweep();
        case_apply_at_turn(1'b1);
        case_apply_at_turn(1'b0);
        case_apb_reset(4, 6, "while a coefficient write waits for cycle 8");
        case_apb_reset(4, 8, "in the cycle that serves a coefficient write");
        case_apb_reset(10, 12, "two cycles after a coefficient write was served");
        case_core_reset(4, 9);
        case_core_reset(1, 2);
        case_core_reset(LAST_GROUP, 11);

        $display("write queue: greatest depth %0d in all cases, first seen in group cycle %0d, specification %0d",
                 queue_greatest, queue_greatest_cycle, QUEUE_SPEC);
        $display("%0d cases, %0d failed, %0d differences", cases, failures, total_differences);
        if (failures == 0 && cases > 0 && queue_greatest <= QUEUE_SPEC) begin
            $display("DIRECTED PASS");
        end else begin
            $display("DIRECTED FAIL");
            $error("directed: %0d of %0d cases failed", failures, cases);
        end
        $finish;
    end

    // WATCHDOG
    initial begin : watchdog
        #(400000 * PERIOD_NS);
        $display("FAIL harness: watchdog in %s", case_name);
        $display("DIRECTED FAIL");
        $error("directed: watchdog");
        $finish;
    end

endmodule
