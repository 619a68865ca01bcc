Revision A1, change (b): residual outputs saturate at -32767

diff --git a/design.json b/design.json
index c0bdb5a..fd23dc0 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=overrun",
       "+test=delay",
       "+test=delay_taps",
-      "+test=saturation",
+      "+test=saturation +cases=tests/cases/a1b_saturate",
       "+test=restart",
       "+test=silent",
       "+test=resets",
diff --git a/rtl/pimc.sv b/rtl/pimc.sv
index 8a1b8aa..68dbebf 100644
--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -88,6 +88,10 @@ module pimc #(
   logic [17:0]                 innov_i1;
   logic [17:0]                 innov_q1;
   logic [1:0]                  gain_step;
+  logic [15:0]                 residual_i0;
+  logic [15:0]                 residual_q0;
+  logic [15:0]                 residual_i1;
+  logic [15:0]                 residual_q1;
 
   logic [31:0]                 updates0;
   logic [31:0]                 updates1;
@@ -186,12 +190,19 @@ module pimc #(
     .innov_q1      (innov_q1),
     .gain_step     (gain_step),
     .res_valid     (res_valid),
-    .res_i0        (res_i0),
-    .res_q0        (res_q0),
-    .res_i1        (res_i1),
-    .res_q1        (res_q1)
+    .res_i0        (residual_i0),
+    .res_q0        (residual_q0),
+    .res_i1        (residual_i1),
+    .res_q1        (residual_q1)
   );
 
+  // Set bit 0 of a residual register that holds 0x8000, so that the outputs stop at -32767.
+  // The gates follow the registers because they are wired from spare cells on the A0 layout.
+  assign res_i0 = {residual_i0[15:1], residual_i0[0] | (residual_i0[15] & ~|residual_i0[14:1])};
+  assign res_q0 = {residual_q0[15:1], residual_q0[0] | (residual_q0[15] & ~|residual_q0[14:1])};
+  assign res_i1 = {residual_i1[15:1], residual_i1[0] | (residual_i1[15] & ~|residual_i1[14:1])};
+  assign res_q1 = {residual_q1[15:1], residual_q1[0] | (residual_q1[15] & ~|residual_q1[14:1])};
+
   // Kalman engine
   pimc_kalman #(
     .NUM_WEIGHTS (NUM_WEIGHTS)
diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index 2e7cdb6..53179c4 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -485,6 +485,11 @@ module pimc_tb;
   endfunction
 
 
+  // Residuals stop at -32767, so an uncancelled -32768 leaves as -32767
+  function automatic logic signed [15:0] residual_of(input logic signed [15:0] rx);
+    return (rx == -16'sd32768) ? -16'sd32767 : rx;
+  endfunction
+
   task automatic check_residual();
     rx_sample_t sample;
     int latency;
@@ -572,10 +577,10 @@ module pimc_tb;
           spacing_known = 0;
         end
         sample.cycle = cycle;
-        sample.i0 = rx_i0;
-        sample.q0 = rx_q0;
-        sample.i1 = rx_i1;
-        sample.q1 = rx_q1;
+        sample.i0 = residual_of(rx_i0);
+        sample.q0 = residual_of(rx_q0);
+        sample.i1 = residual_of(rx_i1);
+        sample.q1 = residual_of(rx_q1);
         sample.check_value = (cycle >= exact_from_cycle && cycle < exact_until_cycle);
         sample.overdue_reported = 0;
         outstanding.push_back(sample);
@@ -2980,7 +2985,7 @@ module pimc_tb;
       // Delay limits and a DELAY write while running
       "delay": run_case(test_name);
 
-      // Residuals at both rails
+      // Residuals at both bounds, -32768 met exactly, and a sustained overload
       "saturation": run_case(test_name);
 
       // Re-enable with a new P0 mid-traffic, adapt_en cleared and set during an update
