// Memory schedule of the merged-memory derivative: the port 1 read-ahead of the next group's
// state words and the staging buffer's pop and load strobes, which all lanes follow in lockstep.
module cfb_mem_sched #(
    parameter SLOTS  = 11,
    parameter GROUPS = 9
) (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       frame_start,

    // Port 1 reads a state word of the next group in this cycle, at {region, cavity, slot}.
    output wire       ahead_read,
    output wire [6:0] ahead_address,

    // The staging buffer's head bin is taken by stage L in this cycle.
    output wire       stage_pop,
    // The port 1 read data register holds a state I or Q word read ahead; the one-hot
    // selects the staging entry that takes it, counted after this cycle's pop.
    output wire [4:0] stage_load_i,
    output wire [4:0] stage_load_q
);

    /* verilator lint_off WIDTHTRUNC */
    localparam [3:0] LAST_GROUP = GROUPS - 1;
    localparam [3:0] LAST_SLOT  = SLOTS - 1;
    localparam [3:0] AHEAD_SLOT = 5;
    /* verilator lint_on WIDTHTRUNC */

    localparam [1:0] PASS_DEMOD   = 2'd0;
    localparam [1:0] PASS_CORRECT = 2'd1;
    localparam [1:0] PASS_REMOD   = 2'd2;

    // GROUP POSITION
    // The sequencer's own counters, started by the same frame start, so that the schedule
    // knows the cycle of the group and the last group without new sequencer outputs.
    reg       running;
    reg [1:0] pass;
    reg [2:0] position;
    reg [3:0] group;

    wire last_position = position == 3'd4;
    wire last_pass     = pass == PASS_REMOD;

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
                    if (group == LAST_GROUP) begin
                        running <= 1'b0;
                    end
                end
            end
        end
    end

    // READ-AHEAD
    // Port 1 reads the group's coefficients in cycles 3 to 7 (demodulation positions 3 and 4,
    // correction positions 0 to 2), so the next group's ten state words take cycles 0 to 2
    // and 8 to 14, I before Q for each bin, in the order that stage L takes them.
    wire ahead_cycle = running & ((pass == PASS_DEMOD) & (position <= 3'd2)
                                | (pass == PASS_CORRECT) & (position >= 3'd3)
                                | (pass == PASS_REMOD));

    // The cursor names the bin read ahead. Group 0 of a frame is read during the last group
    // of the frame before, so the cursor enters the last group at cavity 0, slot 0, and after
    // a core reset, whose sweep leaves group 0's words at zero in the staging buffer, it starts
    // at group 1.
    reg       ahead_region;   // 0: state I, 1: state Q
    reg [1:0] ahead_cavity;
    reg [3:0] ahead_slot;

    wire enter_last_group = running & last_position & last_pass & (group == LAST_GROUP - 4'd1);
    wire ahead_step       = ahead_cycle & ahead_region;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ahead_region <= 1'b0;
            ahead_cavity <= 2'd0;
            ahead_slot   <= AHEAD_SLOT;
        end else begin
            if (ahead_cycle) begin
                ahead_region <= ~ahead_region;
            end
            if (enter_last_group) begin
                ahead_cavity <= 2'd0;
                ahead_slot   <= 4'd0;
            end else if (ahead_step) begin
                ahead_slot   <= (ahead_slot == LAST_SLOT) ? 4'd0 : ahead_slot + 4'd1;
                ahead_cavity <= ahead_cavity + {1'b0, ahead_slot == LAST_SLOT};
            end
        end
    end

    assign ahead_read    = ahead_cycle;
    assign ahead_address = {ahead_region, ahead_cavity, ahead_slot};

    // STAGING BUFFER STROBES
    // Stage L takes a bin's words two cycles after its demodulation position, valid or not, so
    // every group pops five bins. A word read in cycle t is in the read data register in t + 2
    // and enters the buffer at the end of that cycle.
    reg [1:0] pop_delay;
    reg [1:0] load_delay;
    reg [1:0] region_delay;
    reg [2:0] count_i;
    reg [2:0] count_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pop_delay    <= 2'd0;
            load_delay   <= 2'd0;
            region_delay <= 2'd0;
        end else begin
            pop_delay    <= {pop_delay[0], running & (pass == PASS_DEMOD)};
            load_delay   <= {load_delay[0], ahead_cycle};
            region_delay <= {region_delay[0], ahead_region};
        end
    end

    wire load_i = load_delay[1] & ~region_delay[1];
    wire load_q = load_delay[1] & region_delay[1];

    assign stage_pop = pop_delay[1];

    wire [2:0] slot_i = count_i - {2'd0, stage_pop};
    wire [2:0] slot_q = count_q - {2'd0, stage_pop};

    assign stage_load_i = {5{load_i}} & (5'd1 << slot_i);
    assign stage_load_q = {5{load_q}} & (5'd1 << slot_q);

    // A core reset leaves the buffer full of group 0's zeros.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count_i <= 3'd5;
            count_q <= 3'd5;
        end else begin
            count_i <= slot_i + {2'd0, load_i};
            count_q <= slot_q + {2'd0, load_q};
        end
    end

    // The buffer never pops an empty entry nor loads past its fifth.
    staging_pop_in_range: assert property (@(posedge clk) stage_pop |-> (count_i != 3'd0) && (count_q != 3'd0))
        else $error("staging buffer out of range: pop with counts %0d %0d", count_i, count_q);
    staging_load_in_range: assert property (@(posedge clk) (load_i | load_q) |-> (load_q | slot_i <= 3'd4) && (load_i | slot_q <= 3'd4))
        else $error("staging buffer out of range: load with counts %0d %0d", count_i, count_q);

endmodule
