--- a/tb/cfb_tb.sv
+++ b/tb/cfb_tb.sv
@@ -24,6 +24,7 @@
 
     localparam int STATUS_PENDING  = 17;
     localparam int STATUS_READY    = 18;
+    localparam logic [31:0] CONFIG_FIELDS = 32'h8000_3ff1;   // INTERLOCK in bit 31
     localparam int EDGE_HISTORY    = 8192;    // clock edges kept for the flag timing
 
     // lane start to the sum of each cavity, at three and at two lanes
@@ -142,6 +143,10 @@
         $display("%0d cycles, drive beats: %0d seen, %0d checked, %0d of them nonzero", cycle, drive_beats_seen,
                  drive_beats_checked, drive_beats_nonzero);
         $display("saturation flags: %0d bits checked, %0d of them set", flag_bits_checked, flag_bits_set);
+        if (model_on)
+            $display("interlock: %0d releases sent, %0d held, %0d open", releases_sent, releases_held, releases_open);
+        if (release_checks_passed > 0)
+            $display("interlock checks: %0d passed", release_checks_passed);
         $display("errors: %0d", error_count);
         if (error_count == 0)
             $display("BENCH PASS");
@@ -343,6 +348,198 @@
         value = can_high & known;
     endfunction
 
+    // DRIVE INTERLOCK
+    // A release is held when, in its decision cycle three cycles ahead of its first
+    // beat, the interlock in force is 1 and a sticky error is set. The directed runs
+    // know the errors that they make, every CLEAR and every change of INTERLOCK, and
+    // each release is judged when its first beat is due. Where a crossing leaves the
+    // decision cycle open, the release may leave whole or not at all.
+    localparam int RELEASE_SENT = 0;
+    localparam int RELEASE_HELD = 1;
+    localparam int RELEASE_OPEN = 2;
+
+    localparam int STICKY_SET   = 0;          // error bit 1 from the cycle on
+    localparam int STICKY_CLEAR = 1;          // CLEAR acting in the cycle
+    localparam int STICKY_MAYBE = 2;          // CLEAR that may act in the cycle or not
+    localparam int STICKY_RESET = 3;          // core reset asserted in the cycle
+
+    typedef struct {
+        int cycle;
+        int kind;
+    } sticky_event_t;
+
+    typedef struct {
+        int   loose;                          // first cycle that may take the value
+        int   certain;                        // first cycle that must
+        logic value;
+    } interlock_event_t;
+
+    typedef struct {
+        int           first;                  // cycle of the first beat
+        logic         turn;
+        logic         gap;
+        logic [127:0] data;
+    } release_t;
+
+    sticky_event_t    sticky_events[$];
+    interlock_event_t interlock_events[$];
+    release_t         releases[$];
+    int               clear_started = -1;     // cycle in which the CLEAR in flight started
+    int               releases_sent = 0;
+    int               releases_held = 0;
+    int               releases_open = 0;
+
+    function automatic void sticky_event(int at, int kind);
+        sticky_event_t entry;
+        entry.cycle = at;
+        entry.kind = kind;
+        sticky_events.push_back(entry);
+    endfunction
+
+    // The interlock in force takes a written value in the cycle that begins on the
+    // third clk edge after at_ns and may take it on the second. An edge in the same
+    // instant as at_ns may count on either side.
+    function automatic void interlock_change(real at_ns, logic value);
+        interlock_event_t entry;
+        int  last_edge;
+        real since;
+        last_edge = cycle;
+        while (last_edge > 1 && clk_edge_time[last_edge % EDGE_HISTORY] > at_ns)
+            last_edge--;
+        since = at_ns - clk_edge_time[last_edge % EDGE_HISTORY];
+        entry.value = value;
+        entry.loose = last_edge + 2;
+        entry.certain = last_edge + 3;
+        if (since < 0.0005)
+            entry.loose = last_edge + 1;
+        else if (since > period_ns - 0.0005)
+            entry.certain = last_edge + 4;
+        interlock_events.push_back(entry);
+    endfunction
+
+    // After a core reset the interlock in force takes INTERLOCK again from a fixed cycle.
+    function automatic void interlock_release(int at, logic value);
+        interlock_event_t entry;
+        entry.value = value;
+        entry.loose = at;
+        entry.certain = at;
+        interlock_events.push_back(entry);
+    endfunction
+
+    // A core reset sets the interlock in force to 0 at once, and the sticky errors too.
+    function automatic void interlock_core_reset();
+        interlock_event_t entry;
+        entry.value = 1'b0;
+        entry.loose = cycle;
+        entry.certain = cycle;
+        interlock_events.push_back(entry);
+        sticky_event(cycle, STICKY_RESET);
+        releases.delete();
+    endfunction
+
+    // 0 or 1, or RELEASE_OPEN where the cycle may show either
+    function automatic int interlock_at(int at);
+        int value;
+        bit open;
+        value = 0;
+        open = 1'b0;
+        foreach (interlock_events[i]) begin
+            if (at >= interlock_events[i].certain) begin
+                value = int'(interlock_events[i].value);
+                open = 1'b0;
+            end else if (at >= interlock_events[i].loose && int'(interlock_events[i].value) != value) begin
+                open = 1'b1;
+            end
+        end
+        return open ? RELEASE_OPEN : value;
+    endfunction
+
+    // 1 if a sticky error is set in the cycle, 0 if none is, RELEASE_OPEN if unsure.
+    // An error bit set from s is cleared by a CLEAR acting in s to at - 1.
+    function automatic int sticky_at(int at);
+        int result;
+        int state;
+        int start;
+        result = 0;
+        foreach (sticky_events[i]) begin
+            if (sticky_events[i].kind != STICKY_SET || sticky_events[i].cycle > at)
+                continue;
+            start = sticky_events[i].cycle;
+            state = 1;
+            foreach (sticky_events[j]) begin
+                if (sticky_events[j].kind == STICKY_RESET && sticky_events[j].cycle >= start - 1
+                    && sticky_events[j].cycle <= at)
+                    state = 0;
+                else if (sticky_events[j].kind == STICKY_CLEAR && sticky_events[j].cycle >= start
+                         && sticky_events[j].cycle < at)
+                    state = 0;
+                else if (state == 1 && sticky_events[j].kind == STICKY_MAYBE && sticky_events[j].cycle >= start
+                         && sticky_events[j].cycle < at)
+                    state = RELEASE_OPEN;
+            end
+
+            // a CLEAR still in flight may already have acted
+            if (state == 1 && clear_started >= 0 && clear_started + 6 < at)
+                state = RELEASE_OPEN;
+            if (state == 1)
+                return 1;
+            if (state == RELEASE_OPEN)
+                result = RELEASE_OPEN;
+        end
+        return result;
+    endfunction
+
+    function automatic int release_decision(int at);
+        int interlock;
+        int errors;
+        interlock = interlock_at(at);
+        if (interlock == 0)
+            return RELEASE_SENT;
+        errors = sticky_at(at);
+        if (errors == 0)
+            return RELEASE_SENT;
+        if (interlock == 1 && errors == 1)
+            return RELEASE_HELD;
+        return RELEASE_OPEN;
+    endfunction
+
+    function automatic void expect_release(int first, logic turn, logic gap, logic [127:0] data);
+        release_t entry;
+        int position;
+        entry.first = first;
+        entry.turn = turn;
+        entry.gap = gap;
+        entry.data = data;
+        position = releases.size();
+        while (position > 0 && releases[position - 1].first > first)
+            position--;
+        releases.insert(position, entry);
+    endfunction
+
+    // Judge every release whose first beat is due. An open one counts as sent if
+    // its first beat shows, and as held otherwise.
+    function automatic void judge_releases();
+        release_t entry;
+        int decision;
+        while (releases.size() > 0 && releases[0].first <= cycle) begin
+            entry = releases.pop_front();
+            decision = release_decision(entry.first - 3);
+            if (decision == RELEASE_OPEN) begin
+                releases_open++;
+                decision = (entry.first == cycle && drive_valid === 1'b1) ? RELEASE_SENT : RELEASE_HELD;
+                $display("interlock: release decided in cycle %0d may go either way, %s", entry.first - 3,
+                         decision == RELEASE_SENT ? "sent" : "held");
+            end
+            if (decision == RELEASE_HELD) begin
+                releases_held++;
+                continue;
+            end
+            releases_sent++;
+            for (int c = 0; c < 4; c++)
+                expect_beat(entry.first + c, 2'(c), entry.turn, entry.gap, entry.data[32 * c +: 32]);
+        end
+    endfunction
+
     // CORE MODEL
     // Used by the directed runs, which make their own traffic and know every request.
     int          lanes = 2;
@@ -393,6 +590,7 @@
         for (int c = 0; c < 4; c++)
             clamp_frame[c] = -1;
         flag_core_reset();
+        interlock_core_reset();
     endfunction
 
     function automatic int sum_write(int cavity);
@@ -461,10 +659,12 @@
             return;
         if (model_hunting && !frame.turn)
             return;
-        model_hunting = 1'b0;
 
         // sample index and apply
         if (frame.turn) begin
+            // a turn marker out of place sets TURN
+            if (!model_hunting && model_index != 31)
+                sticky_event(frame.p3 + 3, STICKY_SET);
             model_index = 0;
             if (model_pending) begin
                 model_bank = model_pending_bank;
@@ -477,6 +677,7 @@
         end else begin
             model_index = (model_index + 1) % 32;
         end
+        model_hunting = 1'b0;
 
         // lane start
         start = frame.p3 + 2;
@@ -496,12 +697,12 @@
         // alignment delay
         slot = model_frames % 64;
         if (model_delay == 0) begin
-            for (int c = 0; c < 4; c++)
-                expect_beat(start + lane_period + 9 + c, 2'(c), frame.turn, frame.gap, result[c]);
+            expect_release(start + lane_period + 9, frame.turn, frame.gap,
+                           {result[3], result[2], result[1], result[0]});
         end else if (model_frames - model_delay >= 0) begin
             source = (model_frames - model_delay) % 64;
-            for (int c = 0; c < 4; c++)
-                expect_beat(start + 19 + c, 2'(c), slot_turn[source], slot_gap[source], slot_data[source][c]);
+            expect_release(start + 19, slot_turn[source], slot_gap[source],
+                           {slot_data[source][3], slot_data[source][2], slot_data[source][1], slot_data[source][0]});
         end
         for (int c = 0; c < 4; c++)
             slot_data[slot][c] = result[c];
@@ -655,6 +856,9 @@
             drive_run = 0;
             return;
         end
+        judge_releases();
+        drive_valid_seen[cycle % 256] = (drive_valid === 1'b1);
+        check_releases();
 
         // properties
         if ($isunknown({drive_valid, drive_data, drive_cavity, drive_turn, drive_gap,
@@ -776,6 +980,8 @@
         apb_busy = 1'b1;
         apb_wait_count = 0;
         start_cycle = cycle;
+        if (write && address[11:2] == ADDR_CLEAR[11:2] && wdata[0])
+            clear_started = cycle;
         @(negedge apb_pclk);
         apb_psel = 1'b1;
         apb_penable = 1'b0;
@@ -808,6 +1014,7 @@
         note_register_write(write, address, wdata, error);
         if (write && address[11:2] == ADDR_CLEAR[11:2] && wdata[0])
             note_clear(error, waits, penable_ns, start_cycle);
+        clear_started = -1;
     endtask
 
     // A CLEAR acts in the third core cycle that begins after the rising edge of
@@ -832,6 +1039,14 @@
                 && clk_edge_time[next_edge % EDGE_HISTORY] - first_edge > 0.0005;
         last_clear_cycle = next_edge + 2;
         flag_event(last_clear_cycle, (error === 1'b0 && exact) ? FLAG_CLEAR : FLAG_MAYBE, 0);
+
+        // the sticky errors clear in the same cycle, or one later where the edges met
+        if (error === 1'b0 && exact) begin
+            sticky_event(last_clear_cycle, STICKY_CLEAR);
+        end else begin
+            sticky_event(last_clear_cycle, STICKY_MAYBE);
+            sticky_event(last_clear_cycle + 1, (error === 1'b0) ? STICKY_CLEAR : STICKY_MAYBE);
+        end
     endfunction
 
     // Keep the bench copy of CONFIG, the model's requests and the D of the figures.
@@ -840,7 +1055,8 @@
         if (!write || error !== 1'b0)
             return;
         if (address[11:2] == ADDR_CONFIG[11:2]) begin
-            config_shadow = wdata & 32'h0000_3ff1;
+            config_shadow = wdata & CONFIG_FIELDS;
+            interlock_change($realtime, wdata[31]);
         end else if (address[11:2] == ADDR_APPLY[11:2] && wdata[0]) begin
             if (config_shadow[13:8] != 0)
                 measure_on = 1'b0;
@@ -1005,7 +1221,7 @@
     // the drive port has shown every beat that it expects.
     task automatic drain_traffic();
         traffic_on = 1'b0;
-        while (sent_frames.size() > 0 || expected.size() > 0)
+        while (sent_frames.size() > 0 || releases.size() > 0 || expected.size() > 0)
             @(negedge clk);
     endtask
 
@@ -1034,6 +1250,7 @@
         while ((at - traffic_base) % frame_spacing < 30 || (at - traffic_base) % frame_spacing > 180)
             at++;
         queue_probe(at, 2'd2, 1'b0, 1'b0, $urandom);
+        sticky_event(at + 3, STICKY_SET);
 
         // allow the sticky bit to reach STATUS
         while (cycle <= at + 30)
@@ -1113,6 +1330,7 @@
         rst_n = 1'b1;
         core_release_cycle = cycle + 2;
         model_ready_cycle = core_release_cycle + TAKE_CYCLES;
+        interlock_release(core_release_cycle + 2, config_shadow[31]);
     endtask
 
     task automatic apb_reset_assert();
@@ -1120,6 +1338,7 @@
         #5;
         apb_presetn = 1'b0;
         config_shadow = '0;
+        interlock_change($realtime, 1'b0);
     endtask
 
     // Returns just after the rising edge on which the APB reset ends.
@@ -1233,6 +1452,79 @@
             report_error($sformatf("%s: access cut by a reset ended without PSLVERR", what));
     endtask
 
+    // RELEASE CHECKS
+    // A case names releases whose decision cycle meets an error, a CLEAR or a
+    // CONFIG write, and whether each is held. Each is checked on all four beat
+    // cycles, and the comparison is printed.
+    localparam int CHECK_ERROR  = 1;
+    localparam int CHECK_CLEAR  = 2;
+    localparam int CHECK_BOTH   = 3;
+    localparam int CHECK_CONFIG = 4;
+
+    typedef struct {
+        int decision;                         // cycle r
+        bit held;
+        int kind;
+        int offset;                           // cycle of the event less r
+    } release_check_t;
+
+    release_check_t release_checks[$];
+    int             timed_clears[$];           // cycles in which timed CLEARs acted
+    bit             drive_valid_seen [0:255];
+    int             release_checks_passed = 0;
+
+    function automatic string check_event(int kind);
+        case (kind)
+            CHECK_ERROR:  return "error bit set from";
+            CHECK_CLEAR:  return "CLEAR acts in";
+            CHECK_BOTH:   return "error formed and CLEAR acts in";
+            CHECK_CONFIG: return "INTERLOCK written, served by the model in";
+            default:      return "unknown event in";
+        endcase
+    endfunction
+
+    function automatic bit timed_clear_in(int at);
+        foreach (timed_clears[i])
+            if (timed_clears[i] == at)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic void check_releases();
+        release_check_t entry;
+        logic [3:0] seen;
+        string      text;
+        while (release_checks.size() > 0 && release_checks[0].decision + 24 <= cycle) begin
+            entry = release_checks.pop_front();
+            for (int c = 0; c < 4; c++)
+                seen[3 - c] = drive_valid_seen[(entry.decision + 3 + c) % 256];
+            text = $sformatf("release decided in case cycle %0d: %s r %s %0d, expected %s, drive_valid %b in r + 3 to r + 6",
+                             entry.decision - origin_cycle, check_event(entry.kind), entry.offset < 0 ? "-" : "+",
+                             entry.offset < 0 ? -entry.offset : entry.offset, entry.held ? "held" : "sent", seen);
+
+            // the CLEAR must have acted where the case says
+            if (entry.kind == CHECK_CLEAR || entry.kind == CHECK_BOTH) begin
+                if (!timed_clear_in(entry.decision + entry.offset))
+                    report_error($sformatf("%s: no timed CLEAR acted in case cycle %0d", text,
+                                           entry.decision + entry.offset - origin_cycle));
+                else
+                    text = {text, ", CLEAR seen to act there"};
+            end
+            if (entry.kind == CHECK_CONFIG) begin
+                if (interlock_at(entry.decision) != int'(entry.held))
+                    report_error($sformatf("bench: %s, but the writes seen give the interlock in force as %0d", text,
+                                           interlock_at(entry.decision)));
+                text = {text, $sformatf(", interlock in force %0d by the writes seen", interlock_at(entry.decision))};
+            end
+            if (seen !== (entry.held ? 4'b0000 : 4'b1111)) begin
+                report_error($sformatf("interlock check failed, %s", text));
+            end else begin
+                release_checks_passed++;
+                $display("interlock check passed, %s", text);
+            end
+        end
+    endfunction
+
     // CASE PLAYER
     logic [95:0] stim [0:MAX_RECORDS-1];
     logic [63:0] drive_records [0:MAX_RECORDS-1];
@@ -1281,6 +1573,9 @@
             if (op == 8'h01)
                 queue_probe(origin_cycle + int'(stim[i][87:64]), stim[i][33:32], stim[i][34], stim[i][35],
                             stim[i][31:0]);
+            else if (op == 8'h05)
+                release_checks.push_back('{origin_cycle + int'(stim[i][87:64]), stim[i][32], int'(stim[i][43:40]),
+                                          int'($signed(stim[i][31:0]))});
             else if (op != 8'h02 && op != 8'h03 && op != 8'h04)
                 report_error($sformatf("stim record %0d has unknown op %h", i, op));
         end
@@ -1331,6 +1626,8 @@
             report_error($sformatf("%0d expected drive beats never came", expected.size()));
         if (probe_queue.size() > 0)
             report_error($sformatf("%0d probe beats were not driven", probe_queue.size()));
+        if (release_checks.size() > 0)
+            report_error($sformatf("%0d release checks never ran", release_checks.size()));
     endtask
 
     // A CLEAR whose clear acts in cycle target. The low phase of apb_pclk is
@@ -1363,6 +1660,8 @@
         else if (last_clear_cycle != target)
             report_error($sformatf("bench: timed CLEAR acts in cycle %s, not %s", cycle_text(last_clear_cycle),
                                    cycle_text(target)));
+        else
+            timed_clears.push_back(target);
     endtask
 
     // REGISTER RUN
@@ -1383,9 +1682,9 @@
 
         // CONFIG fields and DELAY = 1
         reg_quick(1'b1, ADDR_CONFIG, 32'hffff_ffff, 1'b0, 1'b0, '0, "CONFIG all ones");
-        reg_quick(1'b0, ADDR_CONFIG, '0, 1'b0, 1'b1, 32'h0000_3ff1, "CONFIG reserved bits");
+        reg_quick(1'b0, ADDR_CONFIG, '0, 1'b0, 1'b1, 32'h8000_3ff1, "CONFIG reserved bits and INTERLOCK");
         reg_quick(1'b1, ADDR_CONFIG, 32'h0000_0100, 1'b1, 1'b0, '0, "CONFIG DELAY = 1");
-        reg_quick(1'b0, ADDR_CONFIG, '0, 1'b0, 1'b1, 32'h0000_3ff1, "CONFIG kept after DELAY = 1");
+        reg_quick(1'b0, ADDR_CONFIG, '0, 1'b0, 1'b1, 32'h8000_3ff1, "CONFIG kept after DELAY = 1");
         reg_quick(1'b1, ADDR_CONFIG | 12'h3, 32'h0000_0250, 1'b0, 1'b0, '0, "CONFIG through a byte address");
         reg_quick(1'b0, ADDR_CONFIG | 12'h2, '0, 1'b0, 1'b1, 32'h0000_0250, "CONFIG read through a byte address");
         reg_quick(1'b1, ADDR_CONFIG, 32'h0000_0000, 1'b0, 1'b0, '0, "CONFIG cleared");
@@ -1846,6 +2145,122 @@
             report_error("bench: a sum saturated after the core reset");
     endtask
 
+    // INTERLOCK RESET RUN
+    // The interlock with ORDER set, taken through a core reset alone and an APB
+    // reset alone, each with a CONFIG read in the first cycle after it, and a core
+    // reset asserted in the decision cycle of a release that would have left.
+    localparam logic [31:0] INTERLOCK_ON = 32'h8000_0000;
+
+    // Releases judged over the next frames, of which all but one must go as stated.
+    task automatic releases_over(int frames, bit held, string what);
+        int earlier;
+        int count;
+        earlier = held ? releases_held : releases_sent;
+        wait_frames(frames);
+        count = (held ? releases_held : releases_sent) - earlier;
+        $display("%s: %0d releases %s over %0d frames", what, count, held ? "held" : "sent", frames);
+        if (count < frames - 1)
+            report_error($sformatf("bench: %s: only %0d releases %s over %0d frames", what, count,
+                                   held ? "held" : "sent", frames));
+    endtask
+
+    task automatic apply_with_interlock(int leak);
+        reg_write(ADDR_CONFIG, INTERLOCK_ON | {18'd0, 6'd0, 4'(leak), 3'd0, 1'b1}, 1'b0, "CONFIG with INTERLOCK");
+        wait_clear_of_turn(600);
+        reg_write(ADDR_APPLY, 32'h1, 1'b0, "APPLY");
+        wait_apply_taken();
+    endtask
+
+    task automatic run_interlock_resets();
+        logic [31:0] interlocked;
+        logic [31:0] value;
+        logic        error;
+        int          waits;
+        int          decision;
+
+        budget_cycles = 120000;
+        wait_core_ready();
+        read_id();
+        start_traffic(26);
+        interlocked = INTERLOCK_ON | 32'h0000_0041;
+
+        // bank 1 at D = 0 with the interlock on, then ORDER
+        load_bank(1, 24);
+        apply_with_interlock(4);
+        reg_quick(1'b0, ADDR_CONFIG, '0, 1'b0, 1'b1, interlocked, "CONFIG reads INTERLOCK");
+        releases_over(3, 1'b0, "interlock on, no error");
+        stray_beat();
+        status_check(5'h01, "ORDER with the interlock on");
+        releases_over(3, 1'b1, "interlock on, ORDER set");
+
+        // core reset alone, with a CONFIG read in the first cycle after it
+        wait_clear_of_turn(2000);
+        core_reset_assert();
+        repeat (30)
+            @(negedge clk);
+        core_reset_release(1'b0);
+        while (cycle < core_release_cycle)
+            @(posedge apb_pclk);
+        apb_access(1'b0, ADDR_CONFIG, '0, error, value, waits);
+        if (error !== 1'b0 || waits != 0 || value !== interlocked)
+            report_error($sformatf("CONFIG read in the first cycle after the core reset: pslverr %b, %0d wait states, %h, expected %h",
+                                   error, waits, value, interlocked));
+        else
+            $display("CONFIG read in the first cycle after the core reset: %h, INTERLOCK kept", value);
+        wait_core_ready();
+        wait_hunt_done();
+        status_check(5'h00, "STATUS after the core reset");
+        load_bank(1, 24);
+        apply_with_interlock(4);
+        releases_over(3, 1'b0, "interlock on after the core reset, no error");
+
+        // a core reset in the decision cycle of a release that would leave
+        while (releases.size() == 0 || releases[0].first - 3 < cycle + 4)
+            @(negedge clk);
+        decision = releases[0].first - 3;
+        while (cycle < decision - 1)
+            @(negedge clk);
+        core_reset_assert();
+        if (model_reset_cycle != decision)
+            report_error($sformatf("bench: core reset asserted in cycle %0d, not in the decision cycle %0d",
+                                   model_reset_cycle, decision));
+        $display("core reset asserted in cycle %0d, the decision cycle of a release due in cycle %0d",
+                 model_reset_cycle, decision + 3);
+        repeat (30)
+            @(negedge clk);
+        core_reset_release(1'b0);
+        wait_core_ready();
+        wait_hunt_done();
+        load_bank(1, 24);
+        apply_with_interlock(4);
+
+        // ORDER again, then an APB reset alone, with a CONFIG read in the first cycle after it
+        stray_beat();
+        releases_over(3, 1'b1, "interlock kept over the core reset, ORDER set");
+        wait_clear_of_turn(2000);
+        apb_reset_assert();
+        repeat (3)
+            @(posedge apb_pclk);
+        apb_release_access(3, 1'b0, ADDR_CONFIG, '0, error, value, waits);
+        if (error !== 1'b0 || waits != 0 || value !== 32'h0)
+            report_error($sformatf("CONFIG read in the first cycle after the APB reset: pslverr %b, %0d wait states, %h, expected 0",
+                                   error, waits, value));
+        else
+            $display("CONFIG read in the first cycle after the APB reset: %h, INTERLOCK cleared", value);
+        status_check(5'h01, "ORDER kept over the APB reset");
+        releases_over(3, 1'b0, "INTERLOCK cleared by the APB reset, ORDER set");
+
+        // on again with ORDER set, then CLEAR
+        reg_write(ADDR_CONFIG, interlocked, 1'b0, "CONFIG with INTERLOCK after the APB reset");
+        releases_over(3, 1'b1, "INTERLOCK written 1 with ORDER set");
+        reg_write(ADDR_CLEAR, 32'h1, 1'b0, "CLEAR");
+        status_check(5'h00, "STATUS after the CLEAR");
+        releases_over(3, 1'b0, "interlock on after the CLEAR");
+        drain_traffic();
+        if (releases_open != 0)
+            $display("%0d releases were decided in an open cycle", releases_open);
+    endtask
+
     // OVERFLOW RUN
     // Full-scale probe samples drive the state of bin 0 towards 2^30, and its
     // correction must clamp to 18 bits. Cavities 0 to 3 take (+,+) with 1.5 + 1.5j,
@@ -1923,11 +2338,21 @@
 
     // MAIN
     initial begin : main
+        int case_handle;
+
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         void'($value$plusargs("seed=%d", seed));
-        if (!$value$plusargs("case=%s", case_name))
-            case_name = (test_name == "random") ? $sformatf("revb_random%0d", seed) : {"revb_", test_name};
+        if (!$value$plusargs("case=%s", case_name)) begin
+            case_name = (test_name == "random") ? $sformatf("revc_random%0d", seed) : {"revc_", test_name};
+
+            // Revision B's cases never write INTERLOCK, so they stand for the cases that revision C does not repeat.
+            case_handle = $fopen({"tests/cases/", case_name, ".stim"}, "r");
+            if (case_handle == 0)
+                case_name = {"revb_", case_name.substr(5, case_name.len() - 1)};
+            else
+                $fclose(case_handle);
+        end
         void'($urandom(seed));
         model_reset();
         model_ready_cycle = 0;
@@ -1967,6 +2392,10 @@
             model_on = 1'b1;
             measure_on = 1'b0;
             run_sweep_end();
+        end else if (test_name == "interlock_resets") begin
+            model_on = 1'b1;
+            measure_on = 1'b0;
+            run_interlock_resets();
         end else if (test_name == "flag_resets") begin
             model_on = 1'b1;
             measure_on = 1'b0;
@@ -1977,7 +2406,9 @@
             run_overflow();
         end else if (test_name == "workload" || test_name == "delays" || test_name == "errors"
                      || test_name == "saturation" || test_name == "drops" || test_name == "random"
-                     || test_name == "gap" || test_name == "flags") begin
+                     || test_name == "gap" || test_name == "flags" || test_name == "interlock_zero"
+                     || test_name == "interlock_delay" || test_name == "interlock_clear"
+                     || test_name == "interlock_toggle" || test_name == "interlock_off") begin
             play_case(case_name);
         end else begin
             report_error($sformatf("unknown test %s", test_name));
