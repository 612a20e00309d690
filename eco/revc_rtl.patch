--- a/rtl/cfb.v
+++ b/rtl/cfb.v
@@ -274,6 +274,7 @@
 
     // ALIGNMENT DELAY
     wire [5:0] frame_delay;
+    wire       drive_interlock;
 
     cfb_align #(
         .LANE_PERIOD (LANE_PERIOD),
@@ -287,6 +288,7 @@
         .frame_turn   (frame_turn),
         .frame_gap    (frame_gap),
         .frame_delay  (frame_delay),
+        .drive_interlock (drive_interlock),
         .take_valid   (take_valid),
         .drop_valid   (drop_valid),
         .drop_slot    (drop_slot),
@@ -333,6 +335,7 @@
         .active_bank       (active_bank),
         .leak_shift        (leak_shift),
         .frame_delay       (frame_delay),
+        .drive_interlock   (drive_interlock),
         .host_request      (host_request),
         .host_write        (host_write),
         .host_address      (host_address),
--- a/rtl/cfb_align.v
+++ b/rtl/cfb_align.v
@@ -13,6 +13,7 @@
     input  wire        frame_turn,
     input  wire        frame_gap,
     input  wire [5:0]  frame_delay,
+    input  wire        drive_interlock,  // interlock in force and an error set
     input  wire        take_valid,
     input  wire        drop_valid,
     input  wire [5:0]  drop_slot,
@@ -169,8 +170,22 @@
         end
     end
 
+    // INTERLOCK DECISION
+    // The hold loads while beat_pending[0] is low and keeps its value while it is
+    // high, so a release is judged in its first read cycle and the decision
+    // stands for all four of its beats.
+    reg drive_hold;
+
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            drive_hold <= 1'b0;
+        end else if (!beat_pending[0]) begin
+            drive_hold <= drive_interlock;
+        end
+    end
+
     // DRIVE OUTPUT REGISTERS
-    wire beat_out = beat_pending[1];
+    wire beat_out = beat_pending[1] & ~drive_hold;
     wire drive_clk;
 
     cfb_clock_gate u_drive_gate (
--- a/rtl/cfb_regs.v
+++ b/rtl/cfb_regs.v
@@ -35,6 +35,7 @@
     output reg                   active_bank,
     output reg  [3:0]            leak_shift,
     output wire [5:0]            frame_delay,
+    output wire                  drive_interlock,
     output reg  [LANES-1:0]      host_request,
     output reg                   host_write,
     output wire [7:0]            host_address,
@@ -177,6 +178,31 @@
         end
     end
 
+    // INTERLOCK
+    // A control level written with CONFIG but on the free-running clock, since
+    // revision C may not add a clock gate.
+    reg  config_interlock;
+    wire interlock_on;
+
+    always @(posedge apb_pclk or negedge apb_reset_n) begin
+        if (!apb_reset_n) begin
+            config_interlock <= 1'b0;
+        end else if (config_write) begin
+            config_interlock <= apb_pwdata[31];
+        end
+    end
+
+    cfb_sync #(
+        .WIDTH (1)
+    ) u_interlock_sync (
+        .clk      (clk),
+        .reset_n  (core_reset_n),
+        .data_in  (config_interlock),
+        .data_out (interlock_on)
+    );
+
+    assign drive_interlock = interlock_on & (|sticky_error);
+
     // HELD REQUEST
     reg  [1:0]  held_op;
     reg  [7:0]  held_index;
@@ -216,7 +242,7 @@
     (* keep *) wire status_select;
 
     wire [31:0] status_word = {13'd0, ready_sync, pending_sync, bank_sync, 11'd0, sticky_sync};
-    wire [31:0] config_word = {18'd0, config_delay, config_leak, 3'd0, config_bank};
+    wire [31:0] config_word = {config_interlock, 17'd0, config_delay, config_leak, 3'd0, config_bank};
     wire        id_select     = id_hit & ~apb_pwrite;
     wire        config_select = config_hit & ~apb_pwrite;
     wire        coef_select   = coef_hit & result_ready & ~result_error & ~apb_pwrite;
