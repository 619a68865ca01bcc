Revision A1, change (a): a gain-step flag on the running update's branch stops its commit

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
index 8a1b8aa..8a99ab3 100644
--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -96,6 +96,7 @@ module pimc #(
   logic [31:0]                 update_latency;
   logic                        rsqrt_zero;
   logic                        init_busy;
+  logic                        update_branch;
   logic [2:0]                  status_flags;
   logic [15:0]                 spacing;
   logic [31:0]                 rx_count;
@@ -173,6 +174,7 @@ module pimc #(
     .rx_accept     (rx_accept),
     .rx_overrun    (rx_overrun),
     .rx_cancelled  (rx_cancelled),
+    .update_branch (update_branch),
     .basis         (basis),
     .weights       (weights),
     .est_start     (est_start),
@@ -223,7 +225,8 @@ module pimc #(
     .gain_steps1    (gain_steps1),
     .update_latency (update_latency),
     .rsqrt_zero     (rsqrt_zero),
-    .init_busy      (init_busy)
+    .init_busy      (init_busy),
+    .update_branch  (update_branch)
   );
 
   // Core status
diff --git a/rtl/pimc_kalman.sv b/rtl/pimc_kalman.sv
index f7ca33f..9634178 100644
--- a/rtl/pimc_kalman.sv
+++ b/rtl/pimc_kalman.sv
@@ -30,7 +30,8 @@ module pimc_kalman #(
   output logic [31:0]                 gain_steps1,
   output logic [31:0]                 update_latency,
   output logic                        rsqrt_zero,
-  output logic                        init_busy
+  output logic                        init_busy,
+  output logic                        update_branch
 );
 
   localparam int N = NUM_WEIGHTS;
@@ -212,6 +213,7 @@ module pimc_kalman #(
   assign running_noise = busy && job == JOB_NOISE;
   assign running_init = busy && job == JOB_INIT;
   assign current_bank = bank[branch];
+  assign update_branch = branch;
 
   // Commit gate per branch
   assign commit_ok[0] = adapt_en[0] & res_cancelled;
diff --git a/rtl/pimc_mac.sv b/rtl/pimc_mac.sv
index 55a7ae4..abd33d6 100644
--- a/rtl/pimc_mac.sv
+++ b/rtl/pimc_mac.sv
@@ -16,6 +16,7 @@ module pimc_mac #(
   output logic                        rx_accept,
   output logic                        rx_overrun,
   input  logic                        rx_cancelled,
+  input  logic                        update_branch,
   input  logic [NUM_WEIGHTS*32-1:0]   basis,
   input  logic [2*NUM_WEIGHTS*28-1:0] weights,
   output logic                        est_start,
@@ -454,7 +455,9 @@ module pimc_mac #(
     innov_i1 <= saturate18(diff_i1);
     innov_q1 <= saturate18(diff_q1);
     gain_step <= diff_gain;
-    res_cancelled <= diff_cancelled;
+    // A gain-step flag on the running update's branch clears the flag that lets the update commit, so the
+    // update is cancelled at its own residual.
+    res_cancelled <= diff_cancelled & ~diff_gain[update_branch];
     res_tag <= diff_tag;
   end
 
diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index 2e7cdb6..a3a2c4d 100644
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
@@ -2944,6 +2945,32 @@ module pimc_tb;
     $finish;
   endtask
 
+  // Second part of a run: both resets held, then a start from cycle 0 as in start_run
+  task automatic restart_run();
+    if (outstanding.size() > 0)
+      report_error($sformatf("%0d accepted RX samples never answered before the restart, the oldest from cycle %0d",
+                             outstanding.size(), outstanding[0].cycle));
+
+    // The case engines of a first part would still be running
+    if (stim.size() > 0)
+      report_error("a run that replays a case takes no second part");
+    note("restart: both resets, then the second part from cycle 0");
+
+    // Hold both resets while the monitors see each domain in reset
+    rst_n = 1'b0;
+    axi_rst_n = 1'b0;
+    wait_cycles(2 * AXI_RESET_MIN + 4);
+
+    // Count from the release again, keeping the axi_clk phase
+    cycle = -preroll_cycles - 1 + ((cycle - preroll_cycles - 1) & 1);
+    exact_from_cycle = 1 << 30;
+    exact_until_cycle = 1 << 30;
+    gain_step_percent = 0;
+    wait_until(0);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -3009,6 +3036,12 @@ module pimc_tb;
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
 
