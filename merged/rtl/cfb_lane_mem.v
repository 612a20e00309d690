// A lane's merged memory: state I, state Q and both coefficient banks in one macro, with the
// staging buffer that port 1 fills ahead of stage L and the write queue that port 0 drains.
module cfb_lane_mem #(
    parameter QUEUE_DEPTH = 6
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        sweep_active,
    input  wire [7:0]  sweep_address,

    // Port 1: the group's coefficients, and the next group's state words in the other cycles.
    input  wire        coef_read,
    input  wire [6:0]  coef_address,      // {bank, cavity, slot}
    input  wire        ahead_read,
    input  wire [6:0]  ahead_address,     // {region, cavity, slot}, region 0 for I and 1 for Q
    output wire [31:0] coef_data,         // the coefficient read two cycles before

    // Staging buffer
    input  wire        stage_pop,
    input  wire [4:0]  stage_load_i,
    input  wire [4:0]  stage_load_q,
    output wire [31:0] stage_i,           // the head bin's state I, from a register
    output wire [31:0] stage_q,

    // New state words of a correction issue, both in one cycle.
    input  wire        store,
    input  wire [5:0]  store_address,     // {cavity, slot}
    input  wire [31:0] store_i,
    input  wire [31:0] store_q,

    // Register file access on port 0, in the cycle that the lane serves it.
    input  wire        host_serve,
    input  wire        host_write,
    input  wire [6:0]  host_address,      // {bank, cavity, slot}
    input  wire [31:0] host_write_data,
    output wire [31:0] host_data          // the word read two cycles before
);

    // MEMORY MAP
    // {region, cavity, slot}: region 0 holds state I, 1 state Q, 2 and 3 the coefficient banks.

    // STAGING BUFFER
    // Two queues of five words, I and Q, whose heads feed stage L straight from a register.
    // Each entry takes the word behind it when the head bin is popped, or the read data
    // register's word when the one-hot names it. The reset sweep leaves them all at zero.
    reg  [31:0] staged_i [0:4];
    reg  [31:0] staged_q [0:4];
    wire [31:0] read1_data;

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 5; entry = entry + 1) begin
            if (sweep_active) begin
                staged_i[entry] <= 32'd0;
                staged_q[entry] <= 32'd0;
            end else begin
                if (stage_load_i[entry]) begin
                    staged_i[entry] <= read1_data;
                end else if (stage_pop && entry < 4) begin
                    staged_i[entry] <= staged_i[entry + 1];
                end
                if (stage_load_q[entry]) begin
                    staged_q[entry] <= read1_data;
                end else if (stage_pop && entry < 4) begin
                    staged_q[entry] <= staged_q[entry + 1];
                end
            end
        end
    end

    assign stage_i = staged_i[0];
    assign stage_q = staged_q[0];

    // WRITE QUEUE
    // A correction issue makes a bin's I and Q words in one cycle and port 0 writes one word a
    // cycle, so the queue holds the words not yet written, oldest first. Port 0 takes the
    // oldest word in each cycle that the sweep and the register file leave free: the queue's
    // head, or the new I word itself when the queue is empty.
    reg  [31:0] queued_data [0:QUEUE_DEPTH-1];
    reg  [6:0]  queued_address [0:QUEUE_DEPTH-1];    // {region bit 0, cavity, slot}
    reg  [2:0]  queue_count;

    wire       port0_free = ~sweep_active & ~host_serve;
    wire       queue_has  = queue_count != 3'd0;
    wire       queue_take = port0_free & (queue_has | store);
    wire [2:0] take_count = {2'd0, queue_take};

    wire [31:0] write_data    = queue_has ? queued_data[0] : store_i;
    wire [6:0]  write_address = queue_has ? queued_address[0] : {1'b0, store_address};

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_queue
            /* verilator lint_off WIDTHTRUNC */
            localparam [3:0] INDEX = slot;
            /* verilator lint_on WIDTHTRUNC */
            wire [3:0] after_take = INDEX + {1'b0, take_count};
            wire [3:0] count      = {1'b0, queue_count};

            always @(posedge clk) begin
                if (after_take < count) begin
                    if (queue_take && slot < QUEUE_DEPTH - 1) begin
                        queued_data[slot]    <= queued_data[(slot + 1) % QUEUE_DEPTH];
                        queued_address[slot] <= queued_address[(slot + 1) % QUEUE_DEPTH];
                    end
                end else if (store && after_take == count) begin
                    queued_data[slot]    <= store_i;
                    queued_address[slot] <= {1'b0, store_address};
                end else if (store && after_take == count + 4'd1) begin
                    queued_data[slot]    <= store_q;
                    queued_address[slot] <= {1'b1, store_address};
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + {1'b0, store, 1'b0} - take_count;
        end
    end

    // Only a store lengthens the queue.
    queue_in_range: assert property (@(posedge clk) store |-> ({1'b0, queue_count} + 4'd2 - {1'b0, take_count} <= QUEUE_DEPTH))
        else $error("write queue over its depth of %0d", QUEUE_DEPTH);

    // PORTS
    // Port 0: the sweep, then the register file, then the queue. Port 1: a coefficient or a
    // state word read ahead; the schedule never asks for both in one cycle.
    wire       port0_enable  = sweep_active | host_serve | queue_take;
    wire       port0_write   = sweep_active | host_serve & host_write | queue_take;
    wire [7:0] port0_address = sweep_active ? sweep_address
                             : host_serve   ? {1'b1, host_address}
                             : {1'b0, write_address};
    wire [31:0] port0_data   = sweep_active ? 32'd0 : host_serve ? host_write_data : write_data;

    wire       port1_enable  = coef_read | ahead_read;
    wire [7:0] port1_address = coef_read ? {1'b1, coef_address} : {1'b0, ahead_address};

    one_port1_read: assert property (@(posedge clk) coef_read |-> !ahead_read)
        else $error("port 1 asked for a coefficient and a state word in one cycle");

    cfb_sram_dual u_sram (
        .clk         (clk),
        .enable0     (port0_enable),
        .write0      (port0_write),
        .address0    (port0_address),
        .write_data0 (port0_data),
        .read_data0  (host_data),
        .enable1     (port1_enable),
        .address1    (port1_address),
        .read_data1  (read1_data)
    );

    assign coef_data = read1_data;

endmodule
