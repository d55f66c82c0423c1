Release 1.3 change to the bench: the reset pads start high and fall after
300 ns, once the domain resets have been raised, because the simulators apply
an asynchronous reset on its falling edge and the changed RTL holds the core
reset low from the pad's fall with no edge of its own. Applied with patch -p1
after the RTL patch of release 1.3.

--- a/tb/banyoles_twc_tb.sv
+++ b/tb/banyoles_twc_tb.sv
@@ -18,6 +18,7 @@ module banyoles_twc_tb;
   localparam realtime LINK_PHASE  = 3.0;
   localparam realtime RING_PHASE  = 7.0;
   localparam realtime RESET_MIN   = 1000.0;
+  localparam realtime POWER_UP    = 300.0;
 
   realtime core_period = 8.695;
 
@@ -90,9 +91,9 @@ module banyoles_twc_tb;
 
   logic [7:0]  hit_data [3];
   logic        hit_frame [3];
-  logic        core_rst_n = 1'b0;
-  logic        link_rst_n = 1'b0;
-  logic        ring_rst_n = 1'b0;
+  logic        core_rst_n = 1'b1;
+  logic        link_rst_n = 1'b1;
+  logic        ring_rst_n = 1'b1;
   logic        ring_in    = 1'b0;
   logic        scan_en    = 1'b0;
   logic        test_mode  = 1'b0;
@@ -830,10 +831,16 @@ module banyoles_twc_tb;
   // Common sequences
   // ---------------------------------------------------------------------------
 
-  // Every reset starts low at time zero and is held for the minimum length
+  // The simulator applies an asynchronous reset on its falling edge, so the
+  // pads start high and fall once three ring edges have raised every domain
+  // reset. Each reset is then held for the minimum length.
   task automatic start_chip();
     realtime t_rise;
     core_reset_cycles = int'($ceil(RESET_MIN / core_period));
+    #(POWER_UP);
+    core_rst_n = 1'b0;
+    link_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
     #(RESET_MIN + 5.0);
     ring_rst_n = 1'b1;
     link_rst_n = 1'b1;
