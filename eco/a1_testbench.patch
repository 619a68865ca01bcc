Revision A1 testbench: the AXI reset run counts an update that committed before the enables fell

diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index a290a03..8f1350a 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -33,6 +33,8 @@ module pimc_tb;
   localparam int RX_LATENCY = 8;
   localparam int CORE_RESET_MIN = 4;
   localparam int AXI_RESET_MIN = 4;
+  // Cycles from the start of a measurement update to its end
+  localparam int UPDATE_CYCLES = NUM_WEIGHTS * (NUM_WEIGHTS + 1) / 2 + NUM_WEIGHTS + 31;
   localparam int PREROLL_CYCLES = 16;
 
   // Accepted AXI latency: a handshake at the first axi_clk edge after VALID rises
@@ -1907,6 +1909,7 @@ module pimc_tb;
   // AXI reset alone, mid-traffic, while the core adapts
   task automatic resets_axi_alone(input int phase);
     logic [31:0] rx_before;
+    logic [31:0] updates_at_release;
     logic [31:0] updates_before;
     logic [31:0] updates_after;
     int release_cycle;
@@ -1924,7 +1927,14 @@ module pimc_tb;
     release_cycle = cycle;
     axi_access_after_reset(release_cycle, "AXI reset alone");
     check_settings_reset("after an AXI reset alone:");
+
+    // Let an update that committed before the enables fell run to its end, where it is counted
+    reg_read(REG_UPDATES0, updates_at_release);
+    wait_until(release_cycle + UPDATE_CYCLES);
     reg_read(REG_UPDATES0, updates_before);
+    if (updates_before - updates_at_release > 1)
+      report_error($sformatf("UPDATES0 moved from %0d to %0d in the update time after the AXI reset",
+                             updates_at_release, updates_before));
     wait_cycles(400);
     reg_read(REG_UPDATES0, updates_after);
     if (updates_after != updates_before)
