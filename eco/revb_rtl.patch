--- a/rtl/cfb.v
+++ b/rtl/cfb.v
@@ -253,11 +253,7 @@
     wire        sum_valid;
     wire [1:0]  sum_cavity;
     wire [31:0] sum_data;
-
-    // The saturation strobe has no reader until the sticky flags of revision B are added.
-    /* verilator lint_off UNUSEDSIGNAL */
     wire        sum_saturated;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     cfb_harm_sum #(
         .LANES     (LANES),
@@ -332,6 +328,8 @@
         .err_overrun       (err_overrun),
         .err_turn          (err_turn),
         .err_mismatch      (err_mismatch),
+        .sum_saturated     (sum_saturated),
+        .sum_cavity        (sum_cavity),
         .active_bank       (active_bank),
         .leak_shift        (leak_shift),
         .frame_delay       (frame_delay),
--- a/rtl/cfb_lane.v
+++ b/rtl/cfb_lane.v
@@ -23,9 +23,7 @@
     input  wire                 accumulate_last,
     input  wire                 sweep_active,
     input  wire [7:0]           sweep_address,
-    /* verilator lint_off UNUSEDSIGNAL */
-    input  wire                 frame_gap_hold,   // for a later metal change that gates state_write
-    /* verilator lint_on UNUSEDSIGNAL */
+    input  wire                 frame_gap_hold,
 
     input  wire [31:0]          sample_data,
     input  wire [4:0]           frame_index,
@@ -135,9 +133,12 @@
     // The lanes' write enables are equal, and dont_touch keeps each one a net of its own for a later metal change.
     (* keep, dont_touch = "true" *) wire state_write = issue_real && issue_pass == PASS_CORRECT;
 
+    // A frame in the abort gap still drives from its updated state, but the state is not stored.
+    wire state_store = state_write & ~frame_gap_hold;
+
     wire        state_read         = issue_real && issue_pass == PASS_DEMOD;
-    wire        state_enable       = sweep_active || state_read || state_write;
-    wire        state_write_enable = sweep_active || state_write;
+    wire        state_enable       = sweep_active || state_read || state_store;
+    wire        state_write_enable = sweep_active || state_store;
     wire [7:0]  state_address      = sweep_active ? sweep_address : {1'b0, issue_cavity, issue_slot};
     wire [31:0] state_data_i       = sweep_active ? 32'd0 : r_i;
     wire [31:0] state_data_q       = sweep_active ? 32'd0 : r_q;
--- a/rtl/cfb_regs.v
+++ b/rtl/cfb_regs.v
@@ -30,6 +30,8 @@
     input  wire                  err_overrun,
     input  wire                  err_turn,
     input  wire                  err_mismatch,
+    input  wire                  sum_saturated,
+    input  wire [1:0]            sum_cavity,
     output reg                   active_bank,
     output reg  [3:0]            leak_shift,
     output wire [5:0]            frame_delay,
@@ -85,6 +87,18 @@
         .data_out ({ready_sync, pending_sync, bank_sync, sticky_sync})
     );
 
+    reg  [3:0] saturation_flag;
+    wire [3:0] saturation_sync;
+
+    cfb_sync #(
+        .WIDTH (4)
+    ) u_saturation_sync (
+        .clk      (apb_pclk),
+        .reset_n  (1'b1),
+        .data_in  (saturation_flag),
+        .data_out (saturation_sync)
+    );
+
     // APB ACCESS CHECKS
     wire needs_core   = (apply_hit | clear_hit) & apb_pwrite & apb_pwdata[0] | coef_hit;
     wire core_window  = apply_hit | clear_hit | coef_hit;
@@ -209,10 +223,13 @@
 
     assign status_select = status_hit & ~apb_pwrite;
 
-    assign apb_prdata = ({32{id_select}} & ID_VALUE)
-                      | ({32{config_select}} & config_word)
-                      | ({32{status_select}} & status_word)
-                      | ({32{coef_select}} & read_result);
+    wire [31:0] read_word = ({32{id_select}} & ID_VALUE)
+                          | ({32{config_select}} & config_word)
+                          | ({32{status_select}} & status_word)
+                          | ({32{coef_select}} & read_result);
+
+    // The flags are muxed in after the base read mux, one mux2 a bit.
+    assign apb_prdata = {read_word[31:12], status_select ? saturation_sync : read_word[11:8], read_word[7:0]};
 
     // REQUEST CROSSING
     wire link_request;
@@ -406,4 +423,17 @@
         end
     end
 
+    // SATURATION FLAGS
+    // A saturation and a clear in the same cycle leave the flag set, as for the sticky errors.
+    wire [3:0] saturation_set = {sum_saturated & (sum_cavity == 2'd3), sum_saturated & (sum_cavity == 2'd2),
+                                 sum_saturated & (sum_cavity == 2'd1), sum_saturated & (sum_cavity == 2'd0)};
+
+    always @(posedge clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            saturation_flag <= 4'd0;
+        end else begin
+            saturation_flag <= saturation_set | (saturation_flag & ~{4{clear_now}});
+        end
+    end
+
 endmodule
