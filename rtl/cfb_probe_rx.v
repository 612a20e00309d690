// Probe stream receiver with frame assembly, double frame buffer and stream checks.
module cfb_probe_rx #(
    parameter LANE_PERIOD = 195
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        core_ready,
    input  wire        probe_valid,
    input  wire [31:0] probe_data,
    input  wire [1:0]  probe_cavity,
    input  wire        probe_turn,
    input  wire        probe_gap,
    input  wire [1:0]  sample_cavity,
    output wire [31:0] sample_data,
    output reg         frame_start,
    output reg  [4:0]  frame_index,
    output reg  [5:0]  frame_slot,
    output reg         frame_turn,
    output reg         frame_gap,
    output reg         take_valid,       // the frame counted in the cycle before was taken
    output reg         drop_valid,       // the frame counted in the cycle before was dropped
    output reg  [5:0]  drop_slot,        // alignment slot of the frame counted in the cycle before
    output reg         err_order,
    output reg         err_spread,
    output reg         err_overrun,
    output reg         err_turn,
    output reg         err_mismatch
);

    // INPUT REGISTERS
    reg        beat_valid;
    reg [31:0] beat_data;
    reg [1:0]  beat_cavity;
    reg        beat_turn;
    reg        beat_gap;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid  <= 1'b0;
            beat_cavity <= 2'd0;
            beat_turn   <= 1'b0;
            beat_gap    <= 1'b0;
        end else begin
            beat_valid  <= probe_valid;
            beat_cavity <= probe_cavity;
            beat_turn   <= probe_turn;
            beat_gap    <= probe_gap;
        end
    end

    always @(posedge clk) begin
        beat_data <= probe_data;
    end

    // RECEIVER STATE
    reg        hunting;          // no frame taken since the sweep
    reg        building;
    reg        discarding;       // beats of an overrun frame
    reg [1:0]  expected_cavity;
    reg [3:0]  build_age;        // cycles since the cavity 0 beat
    reg        build_buffer;
    reg        build_turn;
    reg        build_gap;
    reg [1:0]  buffer_busy;
    reg        waiting;          // complete frame waiting for the lanes
    reg        waiting_buffer;
    reg [4:0]  waiting_index;
    reg [5:0]  waiting_slot;
    reg        waiting_turn;
    reg        waiting_gap;
    reg [4:0]  last_index;
    reg [5:0]  last_slot;        // alignment slot of the last frame taken or dropped
    reg        process_buffer;
    reg        lane_active;
    reg [7:0]  lane_left;
    localparam [7:0] LANE_LAST = LANE_PERIOD[7:0] - 8'd1;
    reg        release_pending;
    reg        release_buffer;

    // BEAT DECODE
    wire beat_zero     = beat_valid & (beat_cavity == 2'd0);
    wire beat_other    = beat_valid & (beat_cavity != 2'd0);
    wire beat_in_order = beat_other & building & (beat_cavity == expected_cavity);
    wire beat_last     = beat_in_order & (beat_cavity == 2'd3);
    wire deadline      = building & (build_age == 4'd15);

    wire zero_accepted = beat_zero & (~hunting | (core_ready & beat_turn));
    wire both_busy     = buffer_busy[0] & buffer_busy[1];
    wire frame_open    = zero_accepted & (building | ~both_busy);
    wire open_buffer   = building ? build_buffer : buffer_busy[0];

    wire order_drop    = beat_other & building & ~beat_in_order;
    wire order_now     = ~hunting & ((beat_zero & building) | order_drop | (beat_other & ~building & ~discarding));
    wire spread_now    = deadline & ~beat_last;
    wire overrun_now   = zero_accepted & ~hunting & ~building & both_busy;
    wire mismatch_now  = beat_in_order & ((beat_turn != build_turn) | (beat_gap != build_gap));

    // SAMPLE INDEX AND SLOT
    // Every frame that the receiver starts counts, taken or dropped, so that a
    // dropped frame leaves the later frames at their own index and slot.
    wire       drop_now    = building & ~beat_last & (order_drop | spread_now | beat_zero) | overrun_now;
    wire [4:0] index_count = last_index + 5'd1;
    wire [5:0] slot_count  = last_slot + 6'd1;
    wire [4:0] taken_index = build_turn ? 5'd0 : index_count;
    wire       turn_now    = beat_last & build_turn & (index_count != 5'd0);

    // LANE START
    wire lane_last      = lane_active & (lane_left == 8'd0);
    wire lanes_free     = ~lane_active | lane_last;
    wire start_waiting  = waiting & lanes_free;
    wire start_complete = beat_last & ~waiting & lanes_free;
    wire start_now      = start_waiting | start_complete;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hunting         <= 1'b1;
            building        <= 1'b0;
            discarding      <= 1'b0;
            expected_cavity <= 2'd0;
            build_age       <= 4'd0;
            build_buffer    <= 1'b0;
            build_turn      <= 1'b0;
            build_gap       <= 1'b0;
        end else begin
            if (frame_open) begin
                hunting         <= 1'b0;
                building        <= 1'b1;
                expected_cavity <= 2'd1;
                build_age       <= 4'd1;
                build_buffer    <= open_buffer;
                build_turn      <= beat_turn;
                build_gap       <= beat_gap;
            end else if (beat_last | spread_now | order_drop) begin
                building <= 1'b0;
            end else if (building) begin
                build_age <= build_age + 4'd1;
                if (beat_in_order) begin
                    expected_cavity <= expected_cavity + 2'd1;
                end
            end

            if (overrun_now) begin
                discarding <= 1'b1;
            end else if (beat_zero) begin
                discarding <= 1'b0;
            end
        end
    end

    // BUFFER OWNERSHIP
    reg [1:0] busy_next;

    always @(*) begin
        busy_next = buffer_busy;
        if (release_pending) begin
            busy_next[release_buffer] = 1'b0;
        end
        if (building & ~beat_last & (spread_now | order_drop)) begin
            busy_next[build_buffer] = 1'b0;
        end
        if (frame_open) begin
            busy_next[open_buffer] = 1'b1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            buffer_busy     <= 2'b00;
            waiting         <= 1'b0;
            waiting_buffer  <= 1'b0;
            waiting_index   <= 5'd0;
            waiting_slot    <= 6'd0;
            waiting_turn    <= 1'b0;
            waiting_gap     <= 1'b0;
            last_index      <= 5'd31;
            last_slot       <= 6'd63;
            process_buffer  <= 1'b0;
            release_pending <= 1'b0;
            release_buffer  <= 1'b0;
        end else begin
            buffer_busy     <= busy_next;

            // Beats reach this logic a cycle late, so a buffer is freed a cycle after its lane period ends.
            release_pending <= lane_last;
            release_buffer  <= process_buffer;

            if (beat_last) begin
                last_index <= taken_index;
                last_slot  <= slot_count;
            end else if (drop_now) begin
                last_index <= index_count;
                last_slot  <= slot_count;
            end

            if (start_waiting) begin
                waiting        <= 1'b0;
                process_buffer <= waiting_buffer;
            end else if (start_complete) begin
                process_buffer <= build_buffer;
            end else if (beat_last) begin
                waiting        <= 1'b1;
                waiting_buffer <= build_buffer;
                waiting_index  <= taken_index;
                waiting_slot   <= slot_count;
                waiting_turn   <= build_turn;
                waiting_gap    <= build_gap;
            end
        end
    end

    // LANE PERIOD
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_start <= 1'b0;
            frame_index <= 5'd0;
            frame_slot  <= 6'd0;
            frame_turn  <= 1'b0;
            frame_gap   <= 1'b0;
            lane_active <= 1'b0;
            lane_left   <= 8'd0;
        end else begin
            frame_start <= start_now;
            if (start_waiting) begin
                frame_index <= waiting_index;
                frame_slot  <= waiting_slot;
                frame_turn  <= waiting_turn;
                frame_gap   <= waiting_gap;
            end else if (start_complete) begin
                frame_index <= taken_index;
                frame_slot  <= slot_count;
                frame_turn  <= build_turn;
                frame_gap   <= build_gap;
            end

            if (start_now) begin
                lane_active <= 1'b1;
                lane_left   <= LANE_LAST;
            end else if (lane_last) begin
                lane_active <= 1'b0;
            end else if (lane_active) begin
                lane_left <= lane_left - 8'd1;
            end
        end
    end

    // STREAM ERRORS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            err_order    <= 1'b0;
            err_spread   <= 1'b0;
            err_overrun  <= 1'b0;
            err_turn     <= 1'b0;
            err_mismatch <= 1'b0;
            take_valid   <= 1'b0;
            drop_valid   <= 1'b0;
            drop_slot    <= 6'd0;
        end else begin
            err_order    <= order_now;
            err_spread   <= spread_now;
            err_overrun  <= overrun_now;
            err_turn     <= turn_now;
            err_mismatch <= mismatch_now;
            take_valid   <= beat_last;
            drop_valid   <= drop_now;
            drop_slot    <= slot_count;
        end
    end

    // FRAME BUFFERS
    wire [2:0]   open_entry   = {open_buffer, 2'd0};
    wire [2:0]   fill_entry   = {build_buffer, beat_cavity};
    wire [7:0]   buffer_write = ({7'd0, frame_open} << open_entry) | ({7'd0, beat_in_order} << fill_entry);
    wire [255:0] buffer_words;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire       gated_clk;
            reg [31:0] word;

            cfb_clock_gate u_gate (
                .clk         (clk),
                .enable      (buffer_write[entry]),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= beat_data;
            end

            assign buffer_words[32*entry +: 32] = word;
        end
    endgenerate

    wire [2:0] sample_entry = {process_buffer, sample_cavity};

    assign sample_data = buffer_words[32*sample_entry +: 32];

endmodule
