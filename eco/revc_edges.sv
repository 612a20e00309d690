// Directed bench of revision C's drive interlock around the decision cycle of a release.
`timescale 1ns/1ps
module cfb_tb;

    // CONSTANTS
    localparam real CLK_LOW_NS    = 6.666;
    localparam real CLK_HIGH_NS   = 6.667;
    localparam real PERIOD_NS     = CLK_LOW_NS + CLK_HIGH_NS;
    localparam real APB_HALF_NS   = 20.0;
    localparam real SAMPLE_NS     = PERIOD_NS - 1.0;    // drive outputs, 1 ns before the edge that ends the cycle
    localparam real CORE_FALL_NS  = 0.75 * PERIOD_NS;   // rst_n falls this far into its cycle
    localparam real CLOSE_NS      = 1.0;                // nearest edge allowed to E
    localparam int  EDGE_HISTORY  = 4096;
    localparam int  FIRST_BEAT    = 300;                // rst_n rise to the first cavity 0 beat
    localparam int  STRAY_AFTER   = 10;                 // cavity 3 beat to the stray beat
    localparam int  CASE_TAIL     = 40;                 // cycles watched after r
    localparam int  APB_TIMEOUT   = 64;

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CONFIG = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [31:0] INTERLOCK   = 32'h8000_0000;
    localparam int          STATUS_READY = 18;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        probe_valid = 1'b0;
    logic [31:0] probe_data = '0;
    logic [1:0]  probe_cavity = '0;
    logic        probe_turn = 1'b0;
    logic        probe_gap = 1'b0;
    wire         drive_valid;
    wire  [31:0] drive_data;
    wire  [1:0]  drive_cavity;
    wire         drive_turn;
    wire         drive_gap;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [8:0]  scan_out;

    cfb dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (probe_data),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (drive_valid),
        .drive_data   (drive_data),
        .drive_cavity (drive_cavity),
        .drive_turn   (drive_turn),
        .drive_gap    (drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (9'd0),
        .scan_out     (scan_out)
    );

    // TYPES
    typedef enum {SENT, HELD, EITHER, CUT} outcome_t;
    typedef enum {CONFIG_WRITE, APB_RESET, CORE_RESET, NONE} request_t;

    typedef struct {
        int          cycle;
        logic [1:0]  cavity;
        logic        turn;
        logic        gap;
        logic [31:0] data;
    } beat_t;

    // RUN STATE
    int  cycle = 0;                          // cycle n begins on rising edge n of clk
    real clk_edge_ns [0:EDGE_HISTORY-1];
    int  lane_period = 135;
    int  cases = 0;
    int  failures = 0;
    int  harness_errors = 0;

    function automatic void harness_error(string message);
        harness_errors++;
        $display("FAIL harness, cycle %0d: %s", cycle, message);
    endfunction

    function automatic real edge_ns(int at);
        if (at <= cycle)
            return clk_edge_ns[at % EDGE_HISTORY];
        return clk_edge_ns[cycle % EDGE_HISTORY] + (at - cycle) * PERIOD_NS;
    endfunction

    function automatic string relative(int at, int decision);
        if (at == decision)
            return "r";
        return $sformatf("r%s%0d", at > decision ? "+" : "-", at > decision ? at - decision : decision - at);
    endfunction

    // CLOCKS
    // clk runs at exactly 13.333 ns. apb_pclk runs at 40 ns, and one low phase is
    // stretched by up to a period whenever an anchor is set, so that a later rising
    // edge lands exactly on the anchor.
    real apb_anchor_ns = -1.0;

    initial begin : core_clock
        forever begin
            #(CLK_LOW_NS);
            cycle = cycle + 1;
            clk_edge_ns[cycle % EDGE_HISTORY] = $realtime;
            clk = 1'b1;
            #(CLK_HIGH_NS);
            clk = 1'b0;
        end
    end

    initial begin : apb_clock
        longint ahead_ps;
        #7.1;
        forever begin
            apb_pclk = 1'b1;
            #(APB_HALF_NS);
            apb_pclk = 1'b0;
            #(APB_HALF_NS);
            if (apb_anchor_ns > 0.0) begin
                ahead_ps = longint'((apb_anchor_ns - $realtime) * 1000.0);
                if (ahead_ps >= 0)
                    #((ahead_ps % 40000) * 0.001);
                apb_anchor_ns = -1.0;
            end
        end
    end

    task automatic anchor_apb(real at_ns);
        if (at_ns - $realtime < 200.0)
            harness_error("apb_pclk anchor set too late");
        apb_anchor_ns = at_ns;
        wait (apb_anchor_ns < 0.0);
    endtask

    // PROBE DRIVER
    // Beats change at the falling edge of clk, so a beat planned for cycle p is
    // sampled at the end of cycle p.
    beat_t probe_plan[$];

    function automatic void plan_beat(int at, logic [1:0] cavity, logic turn);
        beat_t beat;
        beat.cycle = at;
        beat.cavity = cavity;
        beat.turn = turn;
        beat.gap = 1'b0;
        beat.data = $urandom;
        probe_plan.push_back(beat);
    endfunction

    always @(negedge clk) begin
        if (probe_plan.size() > 0 && probe_plan[0].cycle < cycle) begin
            harness_error($sformatf("probe beat for cycle %0d planned too late", probe_plan[0].cycle));
            void'(probe_plan.pop_front());
        end
        if (probe_plan.size() > 0 && probe_plan[0].cycle == cycle) begin
            probe_valid = 1'b1;
            probe_cavity = probe_plan[0].cavity;
            probe_turn = probe_plan[0].turn;
            probe_gap = probe_plan[0].gap;
            probe_data = probe_plan[0].data;
            void'(probe_plan.pop_front());
        end else begin
            probe_valid = 1'b0;
            probe_cavity = '0;
            probe_turn = 1'b0;
            probe_gap = 1'b0;
            probe_data = '0;
        end
    end

    // DRIVE MONITOR
    beat_t drive_seen[$];
    bit    monitor_on = 1'b0;

    initial begin : drive_monitor
        int at;
        forever begin
            @(posedge clk);
            at = cycle;
            #(SAMPLE_NS);
            if (!monitor_on)
                continue;
            if ($isunknown({drive_valid, drive_data, drive_cavity, drive_turn, drive_gap}))
                harness_error("unknown value on a drive output");
            else if (drive_valid !== 1'b1 && {drive_data, drive_cavity, drive_turn, drive_gap} !== '0)
                harness_error("drive fields not 0 while drive_valid is low");
            if (drive_valid === 1'b1) begin
                drive_seen.push_back('{at, drive_cavity, drive_turn, drive_gap, drive_data});
                if (!rst_n)
                    harness_error("drive_valid high during core reset");
            end
        end
    end

    // APB MASTER
    // Inputs change at the falling edge of apb_pclk. The response is sampled 1 ns
    // before the rising edge, and end_ns returns the edge that ends the access phase.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits,
                              output real end_ns);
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
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_pclk);
        end_ns = $realtime;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
    endtask

    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   input string what, output logic [31:0] rdata);
        logic error;
        int   waits;
        real  end_ns;
        apb_access(write, address, wdata, rdata, error, waits, end_ns);
        if (error !== 1'b0 || waits != 0)
            harness_error($sformatf("%s: pslverr %b after %0d wait states", what, error, waits));
    endtask

    // CONFIG write whose access phase ends on an apb_pclk edge at exactly end_ns
    task automatic config_write_at(input real end_ns, input logic [31:0] value, output real edge_ns_seen);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        anchor_apb(end_ns);
        do
            @(posedge apb_pclk);
        while ($realtime < end_ns - 80.5);
        apb_access(1'b1, ADDR_CONFIG, value, rdata, error, waits, edge_ns_seen);
        if (error !== 1'b0 || waits != 0)
            harness_error($sformatf("timed CONFIG write: pslverr %b after %0d wait states", error, waits));
        if (edge_ns_seen < end_ns - 0.002 || edge_ns_seen > end_ns + 0.002)
            harness_error($sformatf("timed CONFIG write ended at %.3f ns, not %.3f ns", edge_ns_seen, end_ns));
    endtask

    // First rising edge of clk after at_ns, once it has passed, and the time from at_ns to it
    task automatic first_edge_after(input real at_ns, input bit close_allowed, output int found, output real lead_ns);
        while (clk_edge_ns[cycle % EDGE_HISTORY] <= at_ns)
            @(posedge clk);
        found = cycle;
        while (found > 1 && clk_edge_ns[(found - 1) % EDGE_HISTORY] > at_ns)
            found--;
        lead_ns = clk_edge_ns[found % EDGE_HISTORY] - at_ns;
        if (!close_allowed && (at_ns - clk_edge_ns[(found - 1) % EDGE_HISTORY] < CLOSE_NS || lead_ns < CLOSE_NS))
            harness_error($sformatf("event at %.3f ns lies within %.1f ns of a clk edge", at_ns, CLOSE_NS));
    endtask

    // RESETS
    task automatic core_reset_pulse(output int rise_cycle);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8)
            @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;
        rise_cycle = cycle;
    endtask

    task automatic wait_cycle(int at);
        while (cycle < at)
            @(posedge clk);
    endtask

    // CASES
    // Every case resets the core, sends one turn-marked frame that finds the lanes
    // idle at D = 0, and judges the release of that frame against its decision cycle
    // r = s + P + 6 with s = p3 + 2. A stray cavity 2 beat after the frame sets ORDER
    // where the case needs an error.
    function automatic bit frame_whole(int decision, int count);
        if (drive_seen.size() != count)
            return 1'b0;
        foreach (drive_seen[i])
            if (drive_seen[i].cycle != decision + 3 + i || drive_seen[i].cavity != 2'(i)
                || drive_seen[i].turn !== 1'b1 || drive_seen[i].gap !== 1'b0 || drive_seen[i].data !== '0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string seen_text(int decision);
        string text;
        if (drive_seen.size() == 0)
            return "no beat";
        if (frame_whole(decision, 4))
            return "sent, beats in r+3 to r+6";
        text = (drive_seen.size() == 1) ? "1 beat:" : $sformatf("%0d beats:", drive_seen.size());
        foreach (drive_seen[i])
            text = {text, $sformatf(" %s cavity %0d turn %b data %h", relative(drive_seen[i].cycle, decision),
                                    drive_seen[i].cavity, drive_seen[i].turn, drive_seen[i].data)};
        return text;
    endfunction

    function automatic string expected_text(outcome_t outcome, int count);
        case (outcome)
            SENT:    return "sent, beats in r+3 to r+6";
            HELD:    return "held, no beat";
            EITHER:  return "sent whole or held";
            default: begin
                if (count == 0)
                    return "lost, no beat";
                if (count == 1)
                    return "beat in r+3 only";
                return $sformatf("beats in r+3 to r+%0d only", 2 + count);
            end
        endcase
    endfunction

    // The request comes lead_ns before the clk edge that begins cycle r + offset.
    task automatic run_case(input request_t request, input bit interlock_before, input bit error_set,
                            input int offset, input outcome_t outcome, input real lead_ns = PERIOD_NS / 2.0);
        logic [31:0] rdata;
        int          rise_cycle;
        int          p3;
        int          decision;
        int          target;
        int          first_edge;
        int          count;
        real         event_ns;
        real         lead_seen;
        string       condition;
        string       applied;
        string       what;
        bit          passed;
        bit          as_sent;
        bit          dropped = 1'b1;

        monitor_on = 1'b0;
        drive_seen.delete();

        // INTERLOCK before the request, then a fresh core
        register_access(1'b1, ADDR_CONFIG, interlock_before ? INTERLOCK : '0, "CONFIG before the case", rdata);
        core_reset_pulse(rise_cycle);
        monitor_on = 1'b1;

        // one frame, and ORDER after it
        p3 = rise_cycle + FIRST_BEAT + 3;
        for (int c = 0; c < 4; c++)
            plan_beat(p3 - 3 + c, 2'(c), 1'b1);
        if (error_set)
            plan_beat(p3 + STRAY_AFTER, 2'd2, 1'b0);
        decision = p3 + 2 + lane_period + 6;
        target = decision + offset;

        // state before the request
        wait_cycle(p3 + STRAY_AFTER + 20);
        register_access(1'b0, ADDR_STATUS, '0, "STATUS", rdata);
        if (rdata[4:0] !== (error_set ? 5'h01 : 5'h00) || rdata[STATUS_READY] !== 1'b1)
            harness_error($sformatf("STATUS reads %h before the request", rdata));
        register_access(1'b0, ADDR_CONFIG, '0, "CONFIG", rdata);
        if (rdata !== (interlock_before ? INTERLOCK : '0))
            harness_error($sformatf("CONFIG reads %h before the request", rdata));

        // request
        first_edge = -1;
        case (request)
            CONFIG_WRITE: begin
                applied = $sformatf("CONFIG write of INTERLOCK %0d to %0d", interlock_before, !interlock_before);
                config_write_at(edge_ns(target) - lead_ns, interlock_before ? '0 : INTERLOCK, event_ns);
                first_edge_after(event_ns, lead_ns < CLOSE_NS, first_edge, lead_seen);
                what = $sformatf("C1 begins %s, %.3f ns after E", relative(first_edge, decision), lead_seen);
            end
            APB_RESET: begin
                applied = "APB reset with INTERLOCK 1";
                event_ns = edge_ns(target) - lead_ns;
                anchor_apb(event_ns + 15.0);
                #(event_ns - $realtime);
                apb_presetn = 1'b0;
                first_edge_after(event_ns, lead_ns < CLOSE_NS, first_edge, lead_seen);
                what = $sformatf("C1 begins %s, %.3f ns after the fall", relative(first_edge, decision), lead_seen);
            end
            CORE_RESET: begin
                applied = $sformatf("core reset with INTERLOCK %0d", interlock_before);
                wait_cycle(target);
                #(CORE_FALL_NS);
                rst_n = 1'b0;
                first_edge = cycle;
                #0.1;
                dropped = (drive_valid === 1'b0);
                what = $sformatf("rst_n falls in %s", relative(first_edge, decision));
            end
            default: begin
                applied = $sformatf("no request, INTERLOCK %0d", interlock_before);
                first_edge = target;
                what = "nothing applied";
            end
        endcase
        if (first_edge != target)
            harness_error($sformatf("request meant for %s came in %s", relative(target, decision),
                                    relative(first_edge, decision)));

        // watch the drive port well past the frame, then end the resets
        wait_cycle(decision + CASE_TAIL);
        monitor_on = 1'b0;
        if (!apb_presetn) begin
            @(negedge apb_pclk);
            #5;
            apb_presetn = 1'b1;
            repeat (4)
                @(posedge apb_pclk);
        end
        if (!rst_n) begin
            @(negedge clk);
            rst_n = 1'b1;
        end

        // verdict
        count = (offset <= 3) ? 0 : offset - 3;
        as_sent = frame_whole(decision, 4);
        case (outcome)
            SENT:    passed = as_sent;
            HELD:    passed = drive_seen.size() == 0;
            EITHER:  passed = as_sent || drive_seen.size() == 0;
            default: passed = (count == 0) ? drive_seen.size() == 0 : frame_whole(decision, count);
        endcase
        passed &= dropped;
        cases++;
        if (!passed)
            failures++;
        condition = error_set ? "ORDER set" : "no error";
        $display("%s %s, %s: %s (r = %0d), expected %s, seen %s", passed ? "pass" : "FAIL", applied,
                 condition, what, decision, expected_text(outcome, count),
                 {seen_text(decision), dropped ? "" : ", drive_valid still high 0.1 ns after the fall"});
    endtask

    // MAIN
    initial begin : main
        logic [31:0] id;

        // power-on reset of both domains, with the clocks running
        repeat (8)
            @(posedge apb_pclk);
        @(negedge clk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (16)
            @(negedge clk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        repeat (4)
            @(posedge apb_pclk);

        register_access(1'b0, ADDR_ID, '0, "ID", id);
        if (id[31:8] !== 24'h434642 || (id[7:4] != 4'd2 && id[7:4] != 4'd3))
            harness_error($sformatf("ID reads %h", id));
        lane_period = (id[7:4] == 4'd2) ? 195 : 135;
        $display("LANES %0d, P = %0d", id[7:4], lane_period);

        // release on its own
        run_case(NONE, 1'b1, 1'b0, 0, SENT);
        run_case(NONE, 1'b1, 1'b1, 0, HELD);
        run_case(NONE, 1'b0, 1'b1, 0, SENT);

        // CONFIG write of INTERLOCK with ORDER set
        run_case(CONFIG_WRITE, 1'b0, 1'b1, 1, SENT);
        run_case(CONFIG_WRITE, 1'b0, 1'b1, 0, SENT);
        run_case(CONFIG_WRITE, 1'b0, 1'b1, -1, EITHER);
        run_case(CONFIG_WRITE, 1'b0, 1'b1, -1, EITHER, 0.1);
        run_case(CONFIG_WRITE, 1'b0, 1'b1, -2, HELD);
        run_case(CONFIG_WRITE, 1'b0, 1'b1, -3, HELD);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, 1, HELD);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, 0, HELD);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, -1, EITHER);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, -1, EITHER, 0.1);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, -2, SENT);
        run_case(CONFIG_WRITE, 1'b1, 1'b1, -3, SENT);

        // APB reset with INTERLOCK 1 and ORDER set
        run_case(APB_RESET, 1'b1, 1'b1, 1, HELD);
        run_case(APB_RESET, 1'b1, 1'b1, 0, HELD);
        run_case(APB_RESET, 1'b1, 1'b1, -1, EITHER);
        run_case(APB_RESET, 1'b1, 1'b1, -1, EITHER, 0.1);
        run_case(APB_RESET, 1'b1, 1'b1, -2, SENT);
        run_case(APB_RESET, 1'b1, 1'b1, -3, SENT);

        // core reset of a release that would be sent
        for (int offset = -1; offset <= 6; offset++)
            run_case(CORE_RESET, 1'b1, 1'b0, offset, CUT);

        $display("%0d cases, %0d failed, %0d harness errors", cases, failures, harness_errors);
        if (failures == 0 && harness_errors == 0) begin
            $display("EDGES PASS");
        end else begin
            $display("EDGES FAIL");
            $error("edges: %0d cases failed, %0d harness errors", failures, harness_errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin : watchdog
        #(40000 * PERIOD_NS);
        $display("FAIL harness: watchdog");
        $display("EDGES FAIL");
        $error("edges: watchdog");
        $finish;
    end

endmodule
