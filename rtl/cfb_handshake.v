// Toggle request and acknowledgement between two clock domains.
module cfb_handshake (
    // SOURCE SIDE
    input  wire source_clk,
    input  wire source_reset_n,
    input  wire start,           // pulse, only while busy is 0
    output wire busy,            // from the cycle after start
    output wire done,            // pulse, acknowledgement arrived
    // TARGET SIDE
    input  wire target_clk,
    input  wire target_reset_n,
    output wire request,         // level until served
    input  wire serve            // pulse, only while request is 1
);

    reg  request_toggle;
    reg  acknowledge_toggle;
    reg  acknowledge_seen;
    reg  busy_held;
    reg  done_held;
    wire request_sync;
    wire acknowledge_sync;

    // SOURCE END
    always @(posedge source_clk or negedge source_reset_n) begin
        if (!source_reset_n) begin
            request_toggle <= 1'b0;
        end else if (start) begin
            request_toggle <= ~request_toggle;
        end
    end

    cfb_sync u_acknowledge_sync (
        .clk      (source_clk),
        .reset_n  (source_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    always @(posedge source_clk or negedge source_reset_n) begin
        if (!source_reset_n) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    // Busy and done leave this end only as flops of its own reset. Decoded
    // straight from the toggles, they could pulse while the reset reaches the
    // toggle flops at different times, and a reader in another reset domain
    // would take that pulse for an acknowledgement.
    always @(posedge source_clk or negedge source_reset_n) begin
        if (!source_reset_n) begin
            busy_held <= 1'b0;
            done_held <= 1'b0;
        end else begin
            busy_held <= start | (request_toggle ^ acknowledge_sync);
            done_held <= acknowledge_sync ^ acknowledge_seen;
        end
    end

    assign busy = busy_held;
    assign done = done_held;

    // TARGET END
    cfb_sync u_request_sync (
        .clk      (target_clk),
        .reset_n  (target_reset_n),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    always @(posedge target_clk or negedge target_reset_n) begin
        if (!target_reset_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (serve) begin
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    assign request = request_sync ^ acknowledge_toggle;

endmodule
