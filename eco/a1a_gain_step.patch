Revision A1, change (a): a gain-step flag on the running update's branch stops its commit and passes the turn

diff --git a/design.json b/design.json
index c0bdb5a..0309447 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=workload +cases=tests/cases/a1a_gain_step",
       "+test=pairing",
       "+test=overrun",
       "+test=delay",
@@ -75,7 +75,7 @@
       "+test=silent",
       "+test=resets",
       "+test=axi",
-      "+test=gainstep",
+      "+test=gainstep +then=gainflag +cases=tests/cases/a1a_gain_step",
       "+test=limits"
     ]
   },
diff --git a/rtl/pimc.sv b/rtl/pimc.sv
index 8a1b8aa..a36901a 100644
--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -96,6 +96,8 @@ module pimc #(
   logic [31:0]                 update_latency;
   logic                        rsqrt_zero;
   logic                        init_busy;
+  logic                        update_branch;
+  logic                        update_step;
   logic [2:0]                  status_flags;
   logic [15:0]                 spacing;
   logic [31:0]                 rx_count;
@@ -173,6 +175,8 @@ module pimc #(
     .rx_accept     (rx_accept),
     .rx_overrun    (rx_overrun),
     .rx_cancelled  (rx_cancelled),
+    .update_branch (update_branch),
+    .update_step   (update_step),
     .basis         (basis),
     .weights       (weights),
     .est_start     (est_start),
@@ -223,7 +227,9 @@ module pimc #(
     .gain_steps1    (gain_steps1),
     .update_latency (update_latency),
     .rsqrt_zero     (rsqrt_zero),
-    .init_busy      (init_busy)
+    .init_busy      (init_busy),
+    .update_branch  (update_branch),
+    .update_step    (update_step)
   );
 
   // Core status
diff --git a/rtl/pimc_kalman.sv b/rtl/pimc_kalman.sv
index 3471c88..1a5384d 100644
--- a/rtl/pimc_kalman.sv
+++ b/rtl/pimc_kalman.sv
@@ -30,7 +30,9 @@ module pimc_kalman #(
   output logic [31:0]                 gain_steps1,
   output logic [31:0]                 update_latency,
   output logic                        rsqrt_zero,
-  output logic                        init_busy
+  output logic                        init_busy,
+  output logic                        update_branch,
+  input  logic                        update_step
 );
 
   localparam int N = NUM_WEIGHTS;
@@ -213,6 +215,7 @@ module pimc_kalman #(
   assign running_noise = busy && job == JOB_NOISE;
   assign running_init = busy && job == JOB_INIT;
   assign current_bank = bank[branch];
+  assign update_branch = branch;
 
   // Commit gate per branch
   assign commit_ok[0] = adapt_en[0] & res_cancelled;
@@ -299,7 +302,9 @@ module pimc_kalman #(
         else if (adopt[r] || (start_init && start_branch == 1'(r)))
           weights_new[r] <= 1'b0;
       end
-      if (finish && job == JOB_UPDATE)
+      // An update cancelled by its own sample's gain-step flag passes the turn too, so that flags on one
+      // branch never hold back the other branch's updates.
+      if ((finish && job == JOB_UPDATE) || (match && update_step))
         turn <= !branch;
     end
 
diff --git a/rtl/pimc_mac.sv b/rtl/pimc_mac.sv
index 55a7ae4..3d9eab0 100644
--- a/rtl/pimc_mac.sv
+++ b/rtl/pimc_mac.sv
@@ -16,6 +16,8 @@ module pimc_mac #(
   output logic                        rx_accept,
   output logic                        rx_overrun,
   input  logic                        rx_cancelled,
+  input  logic                        update_branch,
+  output logic                        update_step,
   input  logic [NUM_WEIGHTS*32-1:0]   basis,
   input  logic [2*NUM_WEIGHTS*28-1:0] weights,
   output logic                        est_start,
@@ -436,6 +438,11 @@ module pimc_mac #(
     diff_tag <= hold_tag;
   end
 
+  // Flag of the running update's branch, a stage ahead of the residual register. The engine matches the
+  // residual two cycles after this stage loads, and the next sample loads it five or more cycles after, so
+  // at the match it still holds the flag of the residual's own sample.
+  assign update_step = diff_gain[update_branch];
+
   // Saturate into the residual and innovation registers
   clock_gate u_out_gate (
     .clk     (clk),
@@ -454,7 +461,9 @@ module pimc_mac #(
     innov_i1 <= saturate18(diff_i1);
     innov_q1 <= saturate18(diff_q1);
     gain_step <= diff_gain;
-    res_cancelled <= diff_cancelled;
+    // A gain-step flag on the running update's branch clears the flag that lets the update commit, so the
+    // update is cancelled at its own residual.
+    res_cancelled <= diff_cancelled & ~update_step;
     res_tag <= diff_tag;
   end
 
diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index d483b71..4a8991e 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -144,6 +144,7 @@ module pimc_tb;
   // Run control
   string test_name = "";
   string cases_dir = "tests/cases";
+  string next_case = "";
   real period_ns = 12.70;
   real drive_ns = 1.0;
   int seed = 1;
@@ -3103,6 +3104,12 @@ module pimc_tb;
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 
+    // A model case after the first part, from both resets
+    if ($value$plusargs("then=%s", next_case)) begin
+      restart_run();
+      run_case(next_case);
+    end
+
     finish_run();
   end
 
