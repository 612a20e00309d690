// Alignment delay of drive samples and the drive stream output registers.
module cfb_align #(
    parameter LANE_PERIOD = 195,
    /* verilator lint_off UNUSEDPARAM */
    parameter SLOTS       = 16     // the sum strobes already carry the write timing
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        frame_start,
    input  wire [5:0]  start_slot,
    input  wire        frame_turn,
    input  wire        frame_gap,
    input  wire [5:0]  frame_delay,
    input  wire        take_valid,
    input  wire        drop_valid,
    input  wire [5:0]  drop_slot,
    input  wire        sum_valid,
    input  wire [1:0]  sum_cavity,
    input  wire [31:0] sum_data,
    output reg         drive_valid,
    output reg  [31:0] drive_data,
    output reg  [1:0]  drive_cavity,
    output reg         drive_turn,
    output reg         drive_gap
);

    localparam [7:0] EARLY_FIRST = 8'd16;
    localparam [7:0] LATE_FIRST  = LANE_PERIOD[7:0] + 8'd6;

    // FRAME SLOTS
    reg [5:0]  frame_slot;       // frame most recently started
    reg [5:0]  sum_slot;         // frame whose sums are being written
    reg [63:0] slot_written;     // the frame last counted in the slot was taken
    reg [63:0] slot_turn;
    reg [63:0] slot_gap;

    // RELEASE SCHEDULE
    reg [7:0]  current_count;    // cycles since the last frame start
    reg        current_late;
    reg [7:0]  previous_count;   // cycles since the frame start before it
    reg        previous_late;
    reg [5:0]  previous_slot;
    reg        early_valid;
    reg [5:0]  early_slot;

    wire [5:0] release_slot = start_slot - frame_delay;
    wire [7:0] current_step = (current_count == 8'hff) ? 8'hff : current_count + 8'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_slot     <= 6'd0;
            current_count  <= 8'hff;
            current_late   <= 1'b0;
            previous_count <= 8'hff;
            previous_late  <= 1'b0;
            previous_slot  <= 6'd0;
            early_valid    <= 1'b0;
            early_slot     <= 6'd0;
        end else begin
            if (frame_start) begin
                frame_slot     <= start_slot;
                current_count  <= 8'd1;
                current_late   <= (frame_delay == 6'd0);
                previous_count <= current_step;
                previous_late  <= current_late;
                previous_slot  <= frame_slot;
                early_valid    <= (frame_delay != 6'd0) & slot_written[release_slot];
                early_slot     <= release_slot;
            end else begin
                current_count <= current_step;
                if (previous_count != 8'hff) begin
                    previous_count <= previous_count + 8'd1;
                end
            end
        end
    end

    // ACCESS SELECT
    wire [7:0] early_offset    = current_count - EARLY_FIRST;
    wire [7:0] late_offset     = current_count - LATE_FIRST;
    wire [7:0] previous_offset = previous_count - LATE_FIRST;

    wire early_read    = early_valid & (early_offset < 8'd4);
    wire late_read     = current_late & (late_offset < 8'd4);
    wire previous_read = previous_late & (previous_offset < 8'd4);
    wire read_now      = early_read | late_read | previous_read;

    reg [5:0] read_slot;
    reg [1:0] read_cavity;

    always @(*) begin
        if (early_read) begin
            read_slot   = early_slot;
            read_cavity = early_offset[1:0];
        end else if (late_read) begin
            read_slot   = frame_slot;
            read_cavity = late_offset[1:0];
        end else begin
            read_slot   = previous_slot;
            read_cavity = previous_offset[1:0];
        end
    end

    wire [5:0] write_slot = (sum_cavity == 2'd0) ? frame_slot : sum_slot;

    // SLOT FLAGS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_slot     <= 6'd0;
            slot_written <= 64'd0;
            slot_turn    <= 64'd0;
            slot_gap     <= 64'd0;
        end else begin
            if (sum_valid & (sum_cavity == 2'd0)) begin
                sum_slot <= frame_slot;
            end

            // Each frame that the receiver counts owns its slot from then on: a taken frame
            // marks it, and a dropped one empties it, so that a release sends a frame's own
            // sums or nothing. A taken frame has run the lanes before any release reads it.
            if (take_valid) begin
                slot_written[drop_slot] <= 1'b1;
            end
            if (drop_valid) begin
                slot_written[drop_slot] <= 1'b0;
            end

            if (frame_start) begin
                slot_turn[start_slot] <= frame_turn;
                slot_gap[start_slot]  <= frame_gap;
            end
        end
    end

    // DELAY MEMORY
    wire [31:0] read_data;

    cfb_sram u_delay (
        .clk        (clk),
        .enable     (sum_valid | read_now),
        .write      (sum_valid),
        .address    (sum_valid ? {write_slot, sum_cavity} : {read_slot, read_cavity}),
        .write_data (sum_data),
        .read_data  (read_data)
    );

    // READ PIPELINE
    reg [1:0] beat_pending;
    reg [1:0] beat_cavity_0;
    reg [1:0] beat_cavity_1;
    reg [1:0] beat_turn;
    reg [1:0] beat_gap;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_pending  <= 2'b00;
            beat_cavity_0 <= 2'd0;
            beat_cavity_1 <= 2'd0;
            beat_turn     <= 2'b00;
            beat_gap      <= 2'b00;
        end else begin
            beat_pending  <= {beat_pending[0], read_now};
            beat_cavity_0 <= read_cavity;
            beat_cavity_1 <= beat_cavity_0;
            beat_turn     <= {beat_turn[0], slot_turn[read_slot]};
            beat_gap      <= {beat_gap[0], slot_gap[read_slot]};
        end
    end

    // DRIVE OUTPUT REGISTERS
    wire beat_out = beat_pending[1];
    wire drive_clk;

    cfb_clock_gate u_drive_gate (
        .clk         (clk),
        .enable      (beat_out | drive_valid),
        .test_enable (test_enable),
        .gated_clk   (drive_clk)
    );

    always @(posedge drive_clk or negedge reset_n) begin
        if (!reset_n) begin
            drive_data <= 32'd0;
        end else begin
            drive_data <= beat_out ? read_data : 32'd0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drive_valid  <= 1'b0;
            drive_cavity <= 2'd0;
            drive_turn   <= 1'b0;
            drive_gap    <= 1'b0;
        end else begin
            drive_valid  <= beat_out;
            drive_cavity <= beat_out ? beat_cavity_1 : 2'd0;
            drive_turn   <= beat_out & beat_turn[1];
            drive_gap    <= beat_out & beat_gap[1];
        end
    end

endmodule
