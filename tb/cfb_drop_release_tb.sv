// Drive stream check of releases whose alignment slot a dropped frame has taken.
`timescale 1ns/1ps
module cfb_drop_release_tb;

    // CONSTANTS
    localparam real CORE_HALF_NS  = 6.6665;
    localparam real APB_HALF_NS   = 20.0;
    localparam real APB_PHASE_NS  = 7.1;
    localparam int  APB_TIMEOUT   = 64;
    localparam int  MAX_REPORTED  = 30;
    localparam int  FRAME_SPACING = 208;
    localparam int  SLOTS         = 64;
    localparam int  TURN_FRAMES   = 32;
    localparam int  LEAD_FRAMES   = 68;       // whole frames before the burst
    localparam int  BURST_BEATS   = 64;
    localparam int  SPREAD_LIMIT  = 15;
    localparam int  LEAK          = 12;
    localparam int  TONE          = 20000;    // probe tone amplitude
    localparam int  NOISE         = 1024;

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CONFIG = 12'h004;
    localparam logic [11:0] ADDR_APPLY  = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_COEF   = 12'h400;

    localparam int          STATUS_READY   = 18;
    localparam logic [4:0]  OVERRUN_ONLY   = 5'b00100;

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
    typedef struct {
        int          cycle;
        logic [1:0]  cavity;
        logic        turn;
        logic [31:0] data;
    } beat_t;

    typedef struct {
        bit           taken;
        int           lane_start;
        logic         turn;
        logic [127:0] sample;                 // cavity c in [32c+31:32c]
        logic [127:0] drive;
    } frame_t;

    typedef struct {
        int          cycle;
        logic [1:0]  cavity;
        logic        turn;
        logic [31:0] data;
        int          frame;
    } expected_t;

    typedef struct {
        int first;
        int frame;
        int by;
    } release_t;

    // CLOCKS
    int cycle = 0;                            // rising edges of clk since time 0

    initial begin : core_clock
        forever begin
            #(CORE_HALF_NS);
            cycle = cycle + 1;
            clk = 1'b1;
            #(CORE_HALF_NS);
            clk = 1'b0;
        end
    end

    initial begin : apb_clock
        #(APB_PHASE_NS);
        forever begin
            apb_pclk = 1'b1;
            #(APB_HALF_NS);
            apb_pclk = 1'b0;
            #(APB_HALF_NS);
        end
    end

    // RESULTS
    int error_count = 0;
    int drive_frames_seen = 0;
    int drive_frames_expected = 0;
    int drive_frames_nonzero = 0;
    int empty_releases = 0;
    int burst_count = 0;

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= MAX_REPORTED)
            $display("DROP ERROR at cycle %0d: %s", cycle, message);
        else if (error_count == MAX_REPORTED + 1)
            $display("further errors are counted but not printed");
    endfunction

    initial begin : watchdog
        #(20_000_000);
        $display("DROP FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    // ARITHMETIC
    longint twiddle_cos [0:31];
    longint twiddle_sin [0:31];

    function automatic longint round_away(real value);
        if (value >= 0.0)
            return longint'($rtoi(value + 0.5));
        return -longint'($rtoi(0.5 - value));
    endfunction

    initial begin : twiddles
        real angle;
        for (int k = 0; k < 32; k++) begin
            angle = 2.0 * 3.14159265358979323846 * k / 32.0;
            twiddle_cos[k] = round_away(16384.0 * $cos(angle));
            twiddle_sin[k] = round_away(16384.0 * $sin(angle));
        end
    end

    function automatic longint clamp(longint value, longint low, longint high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic void cmul(input longint xr, input longint xi, input longint wr, input longint wi,
                                 output longint yr, output longint yi);
        yr = clamp((xr * wr - xi * wi + 8192) >>> 14, -131072, 131071);
        yi = clamp((xr * wi + xi * wr + 8192) >>> 14, -131072, 131071);
    endfunction

    // CORE MODEL
    int          lanes;
    int          lane_period;
    int          state_i [0:3][0:31];
    int          state_q [0:3][0:31];
    logic [31:0] coef [0:1][0:127];
    int          active_bank;
    int          active_leak;
    int          active_delay;
    bit          pending;
    int          pending_bank;
    int          pending_leak;
    int          pending_delay;
    frame_t      frames[$];                   // every frame counted since the core reset
    int          slot_owner [0:SLOTS-1];      // last frame settled in each slot
    int          lane_queue[$];               // taken frames waiting for their lane start
    int          last_lane_start;
    bit          building;
    int          build_p0;
    int          build_next;
    frame_t      build_frame;
    expected_t   expected[$];
    release_t    empty[$];
    bit          checking = 1'b0;

    function automatic void model_reset();
        for (int c = 0; c < 4; c++)
            for (int b = 0; b < 32; b++) begin
                state_i[c][b] = 0;
                state_q[c][b] = 0;
            end
        for (int k = 0; k < 2; k++)
            for (int w = 0; w < 128; w++)
                coef[k][w] = '0;
        for (int s = 0; s < SLOTS; s++)
            slot_owner[s] = -1;
        active_bank = 0;
        active_leak = 0;
        active_delay = 0;
        pending = 1'b0;
        frames.delete();
        lane_queue.delete();
        last_lane_start = -1_000_000;
        building = 1'b0;
        empty.delete();
    endfunction

    function automatic logic [31:0] cavity_drive(int cavity, logic [31:0] sample, int index);
        longint xr, xi, di, dq, yi, yq, ci, cq, ri, rq, wi, wq, tc, ts;
        longint sum_i, sum_q;
        int k;
        logic [31:0] weight;
        xr = longint'($signed(sample[31:16]));
        xi = longint'($signed(sample[15:0]));
        sum_i = 0;
        sum_q = 0;
        for (int b = 0; b < 32; b++) begin
            k = (b * index) % 32;
            tc = twiddle_cos[k];
            ts = twiddle_sin[k];

            // demodulation and integration
            cmul(xr, xi, tc, -ts, di, dq);
            state_i[cavity][b] = state_i[cavity][b] - (state_i[cavity][b] >>> active_leak) + int'(di);
            state_q[cavity][b] = state_q[cavity][b] - (state_q[cavity][b] >>> active_leak) + int'(dq);

            // correction and remodulation
            yi = longint'(state_i[cavity][b]) >>> 14;
            yq = longint'(state_q[cavity][b]) >>> 14;
            weight = coef[active_bank][32 * cavity + b];
            wi = longint'($signed(weight[31:16]));
            wq = longint'($signed(weight[15:0]));
            cmul(yi, yq, wi, wq, ci, cq);
            cmul(ci, cq, tc, ts, ri, rq);
            sum_i += ri;
            sum_q += rq;
        end
        sum_i = clamp(sum_i, -32768, 32767);
        sum_q = clamp(sum_q, -32768, 32767);
        return {sum_i[15:0], sum_q[15:0]};
    endfunction

    function automatic void expect_frame(int first, int frame);
        expected_t beat;
        for (int c = 0; c < 4; c++) begin
            beat.cycle = first + c;
            beat.cavity = 2'(c);
            beat.turn = frames[frame].turn;
            beat.data = frames[frame].drive[32 * c +: 32];
            beat.frame = frame;
            expected.push_back(beat);
        end
        drive_frames_expected++;
        if (frames[frame].drive != '0)
            drive_frames_nonzero++;
    endfunction

    // Frames settle in the cycle of their cavity 3 beat, or of the cavity 0 beat that
    // OVERRUN drops. The bench sends no stream that ORDER or SPREAD would act on.
    function automatic void settle(frame_t frame);
        int count;
        count = frames.size();
        if (frame.turn !== ((count % TURN_FRAMES) == 0))
            report_error($sformatf("bench: frame %0d has turn bit %b", count, frame.turn));
        if (frame.taken) begin
            frame.lane_start = cycle + 2;
            if (frame.lane_start < last_lane_start + lane_period)
                frame.lane_start = last_lane_start + lane_period;
            last_lane_start = frame.lane_start;
            lane_queue.push_back(count);
        end
        frames.push_back(frame);
        slot_owner[count % SLOTS] = count;
    endfunction

    // The last two taken frames are the only ones that can still hold a buffer.
    function automatic int buffers_held();
        int held = 0;
        int seen = 0;
        for (int frame = frames.size() - 1; frame >= 0 && seen < 2; frame--)
            if (frames[frame].taken) begin
                seen++;
                if (frames[frame].lane_start + lane_period - 1 >= cycle)
                    held++;
            end
        return held;
    endfunction

    function automatic void model_beat(logic [1:0] cavity, logic turn, logic [31:0] data);
        frame_t frame;
        if (building && cycle - build_p0 > SPREAD_LIMIT)
            report_error("bench: frame left unfinished");
        if (cavity == 2'd0) begin
            if (building)
                report_error("bench: cavity 0 beat inside a frame");
            frame = '{default: '0};
            frame.turn = turn;
            frame.sample[31:0] = data;
            if (buffers_held() >= 2) begin
                frame.taken = 1'b0;
                building = 1'b0;
                settle(frame);
            end else begin
                building = 1'b1;
                build_p0 = cycle;
                build_next = 1;
                build_frame = frame;
            end
        end else if (building && int'(cavity) == build_next) begin
            build_frame.sample[32 * cavity +: 32] = data;
            build_next++;
            if (cavity == 2'd3) begin
                build_frame.taken = 1'b1;
                building = 1'b0;
                settle(build_frame);
            end
        end else if (building) begin
            report_error("bench: beat out of order");
        end
    endfunction

    // The lanes start frame g: an apply in wait takes effect, the sums of g are formed,
    // and the release of g - D is judged on the slot as the frames settled so far left it.
    function automatic void model_lane_start();
        int g;
        int f;
        int owner;
        release_t nothing;
        logic [127:0] drive;
        while (lane_queue.size() > 0 && frames[lane_queue[0]].lane_start == cycle) begin
            g = lane_queue.pop_front();
            if (frames[g].turn && pending) begin
                active_bank = pending_bank;
                active_leak = pending_leak;
                active_delay = pending_delay;
                pending = 1'b0;
            end
            for (int c = 0; c < 4; c++)
                drive[32 * c +: 32] = cavity_drive(c, frames[g].sample[32 * c +: 32], g % TURN_FRAMES);
            frames[g].drive = drive;
            if (active_delay == 0) begin
                expect_frame(cycle + lane_period + 9, g);
            end else begin
                f = g - active_delay;
                owner = (f >= 0) ? slot_owner[f % SLOTS] : -1;
                if (f >= 0 && frames[f].taken && owner >= 0 && frames[owner].taken) begin
                    expect_frame(cycle + 19, f);
                end else begin
                    nothing.first = cycle + 19;
                    nothing.frame = f;
                    nothing.by = g;
                    empty.push_back(nothing);
                    empty_releases++;
                end
            end
        end
    endfunction

    // DRIVE MONITOR
    // Inputs change and outputs are sampled at the falling edge of clk, so a beat driven
    // or seen there is the beat of the current cycle.
    function automatic string empty_release_at(int at);
        foreach (empty[i])
            if (at >= empty[i].first && at < empty[i].first + 4)
                return $sformatf(" in the release of frame %0d by frame %0d, which sends nothing",
                                 empty[i].frame, empty[i].by);
        return "";
    endfunction

    function automatic string frame_with_drive(logic [1:0] cavity, logic [31:0] data);
        foreach (frames[i])
            if (frames[i].taken && frames[i].drive[32 * cavity +: 32] === data)
                return $sformatf(" (the drive of frame %0d)", i);
        return "";
    endfunction

    function automatic void check_drive();
        expected_t want;
        if (!checking)
            return;
        if ($isunknown({drive_valid, drive_data, drive_cavity, drive_turn, drive_gap})) begin
            report_error("unknown value on a drive output");
            return;
        end
        if (!drive_valid && {drive_data, drive_cavity, drive_turn, drive_gap} !== '0)
            report_error($sformatf("drive fields %h %0d %b %b while drive_valid is low", drive_data,
                                   drive_cavity, drive_turn, drive_gap));
        while (expected.size() > 0 && expected[0].cycle < cycle) begin
            want = expected.pop_front();
            report_error($sformatf("no drive beat in cycle %0d for frame %0d", want.cycle, want.frame));
        end
        if (drive_valid) begin
            if (drive_cavity == 2'd3)
                drive_frames_seen++;
            if (expected.size() > 0 && expected[0].cycle == cycle) begin
                want = expected.pop_front();
                if ({drive_cavity, drive_turn, drive_gap, drive_data} !== {want.cavity, want.turn, 1'b0, want.data})
                    report_error($sformatf("drive beat of frame %0d: cavity %0d turn %b gap %b data %h, expected %0d %b 0 %h",
                                           want.frame, drive_cavity, drive_turn, drive_gap, drive_data,
                                           want.cavity, want.turn, want.data));
            end else begin
                report_error($sformatf("drive beat cavity %0d turn %b data %h%s%s", drive_cavity, drive_turn,
                                       drive_data, frame_with_drive(drive_cavity, drive_data),
                                       empty_release_at(cycle)));
            end
        end else if (expected.size() > 0 && expected[0].cycle == cycle) begin
            want = expected.pop_front();
            report_error($sformatf("no drive beat for frame %0d cavity %0d", want.frame, want.cavity));
        end
    endfunction

    // PROBE DRIVER
    beat_t probe_queue[$];

    function automatic void queue_beat(int at, logic [1:0] cavity, logic turn, logic [31:0] data);
        beat_t beat;
        beat.cycle = at;
        beat.cavity = cavity;
        beat.turn = turn;
        beat.data = data;
        if (probe_queue.size() > 0 && probe_queue[$].cycle >= at)
            report_error("bench: probe beats out of time order");
        probe_queue.push_back(beat);
    endfunction

    always @(negedge clk) begin
        beat_t beat;
        check_drive();
        if (probe_queue.size() > 0 && probe_queue[0].cycle < cycle)
            report_error("bench: probe beat queued too late");
        if (probe_queue.size() > 0 && probe_queue[0].cycle == cycle) begin
            beat = probe_queue.pop_front();
            probe_valid = 1'b1;
            probe_cavity = beat.cavity;
            probe_turn = beat.turn;
            probe_data = beat.data;
            model_beat(beat.cavity, beat.turn, beat.data);
        end else begin
            probe_valid = 1'b0;
            probe_cavity = 2'($urandom);
            probe_turn = 1'b0;
            probe_data = $urandom;
        end
        model_lane_start();
    end

    // PROBE TRAFFIC
    // Frame k of a phase carries a tone of harmonic 3c + 1 on cavity c with some noise,
    // and the turn bit where k is a multiple of 32.
    int counted_queued;

    function automatic logic [31:0] sample_of(int frame, int cavity);
        real angle;
        longint i_part;
        longint q_part;
        angle = 2.0 * 3.14159265358979323846 * ((3 * cavity + 1) * frame % 32) / 32.0;
        i_part = round_away(TONE * $cos(angle)) + int'($urandom_range(2 * NOISE)) - NOISE;
        q_part = round_away(TONE * $sin(angle)) + int'($urandom_range(2 * NOISE)) - NOISE;
        return {i_part[15:0], q_part[15:0]};
    endfunction

    function automatic void queue_frame(int p0);
        logic turn;
        turn = (counted_queued % TURN_FRAMES) == 0;
        for (int c = 0; c < 4; c++)
            queue_beat(p0 + c, 2'(c), turn, sample_of(counted_queued, c));
        counted_queued++;
    endfunction

    function automatic void queue_lone_start(int p0);
        queue_beat(p0, 2'd0, (counted_queued % TURN_FRAMES) == 0, sample_of(counted_queued, 0));
        counted_queued++;
    endfunction

    // APB MASTER
    logic        access_error;
    logic [31:0] access_data;

    // Starts after the next rising edge of apb_pclk and returns after the last one.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        int waits;
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #(APB_HALF_NS - 2.0);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > APB_TIMEOUT) begin
                report_error($sformatf("access to %h never ended", address));
                break;
            end
            @(negedge apb_pclk);
        end
        access_error = apb_pslverr;
        access_data = apb_prdata;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
        apb_access(1'b1, address, wdata);
        if (access_error !== 1'b0)
            report_error($sformatf("write of %h to %h ended with PSLVERR", wdata, address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        apb_access(1'b0, address, '0);
        if (access_error !== 1'b0)
            report_error($sformatf("read of %h ended with PSLVERR", address));
        value = access_data;
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        for (int tries = 0; tries < 200; tries++) begin
            reg_read(ADDR_STATUS, status);
            if (status[STATUS_READY] === 1'b1)
                return;
        end
        report_error("CORE_READY never rose");
    endtask

    task automatic wait_cycle(int at);
        while (cycle < at)
            @(negedge clk);
    endtask

    // PHASE
    // After a core reset: bank 1 loaded, D and the leak applied from the first frame,
    // LEAD_FRAMES whole frames, then frames R and W back to back while the lanes are idle,
    // BURST_BEATS lone cavity 0 beats that OVERRUN drops, and whole frames again until the
    // release of the last dropped frame, W + 64, and a few more have been judged.
    task automatic run_phase(int delay);
        logic [31:0] id;
        logic [31:0] status;
        logic [31:0] weight;
        int start;
        int first_burst_frame;
        int last_dropped;
        int idle_cycle;
        int after;
        bit judged;

        @(negedge clk);
        rst_n = 1'b0;
        repeat (8)
            @(negedge clk);
        rst_n = 1'b1;
        model_reset();
        checking = 1'b1;
        wait_core_ready();

        reg_read(ADDR_ID, id);
        lanes = int'(id[7:4]);
        if (lanes == 3)
            lane_period = 135;
        else if (lanes == 2)
            lane_period = 195;
        else
            report_error($sformatf("ID %h gives no lane count of 2 or 3", id));

        for (int w = 0; w < 128; w++) begin
            weight = {16'(int'($urandom_range(32767)) - 16384), 16'(int'($urandom_range(32767)) - 16384)};
            reg_write(ADDR_COEF + 12'(4 * (128 + w)), weight);
            coef[1][w] = weight;
        end
        reg_write(ADDR_CONFIG, {18'd0, 6'(delay), 4'(LEAK), 3'd0, 1'b1});
        reg_write(ADDR_APPLY, 32'h1);
        pending = 1'b1;
        pending_bank = 1;
        pending_leak = LEAK;
        pending_delay = delay;

        // traffic
        counted_queued = 0;
        start = cycle + 20;
        for (int k = 0; k < LEAD_FRAMES; k++)
            queue_frame(start + FRAME_SPACING * k);
        start += FRAME_SPACING * LEAD_FRAMES;
        idle_cycle = start;
        queue_frame(start);
        queue_frame(start + 4);
        first_burst_frame = counted_queued;
        last_dropped = first_burst_frame + BURST_BEATS - 1;
        for (int k = 0; k < BURST_BEATS; k++)
            queue_lone_start(start + 8 + k);
        start += 2 * FRAME_SPACING;
        after = delay + 4;
        for (int k = 0; k < after; k++)
            queue_frame(start + FRAME_SPACING * k);
        $display("D = %0d at %0d lanes: frames R and W are %0d and %0d, the burst %0d to %0d, W + 64 is released by frame %0d",
                 delay, lanes, first_burst_frame - 2, first_burst_frame - 1, first_burst_frame,
                 last_dropped, last_dropped + delay);
        wait_cycle(start + FRAME_SPACING * after + 2 * lane_period + 40);

        // R finds the lanes idle, W waits a lane period, the burst is dropped whole and the
        // release of W + 64 is judged with nothing to send
        if (frames.size() != counted_queued)
            report_error($sformatf("bench: %0d frames counted of %0d sent", frames.size(), counted_queued));
        else if (frames[first_burst_frame - 2].lane_start != idle_cycle + 5
                 || frames[first_burst_frame - 1].lane_start != idle_cycle + 5 + lane_period)
            report_error("bench: frames R and W do not start their lanes as planned");
        for (int f = first_burst_frame; f <= last_dropped && f < frames.size(); f++)
            if (frames[f].taken)
                report_error($sformatf("bench: burst frame %0d was taken", f));
        judged = 1'b0;
        foreach (empty[i])
            if (empty[i].frame == last_dropped && empty[i].by == last_dropped + delay)
                judged = 1'b1;
        if (!judged)
            report_error("bench: the release of W + 64 was never judged");
        burst_count++;
        if (expected.size() != 0)
            report_error($sformatf("%0d drive beats still expected at the end of the phase", expected.size()));
        reg_read(ADDR_STATUS, status);
        if (status[4:0] !== OVERRUN_ONLY)
            report_error($sformatf("STATUS %h: sticky errors %b where the burst sets OVERRUN alone", status,
                                   status[4:0]));
    endtask

    // MAIN
    initial begin : main
        repeat (4)
            @(posedge apb_pclk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (4)
            @(negedge apb_pclk);
        apb_presetn = 1'b1;

        run_phase(2);
        run_phase(63);

        $display("%0d bursts, drive frames: %0d seen, %0d expected (%0d nonzero), %0d releases with nothing to send, %0d errors",
                 burst_count, drive_frames_seen, drive_frames_expected, drive_frames_nonzero, empty_releases, error_count);
        if (drive_frames_seen != drive_frames_expected)
            report_error("drive frame count differs from the expected count");
        if (error_count == 0) begin
            $display("DROP PASS");
        end else begin
            $display("DROP FAIL");
            $error("drop release check failed");
        end
        $finish;
    end

endmodule
