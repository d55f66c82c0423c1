Release 1.2 change to the scan simulation of the netlist: every SRAM clock edge
in shift is counted with the enable behind the macro's BIST multiplexer, and
the simulation fails on any enabled or unknown edge. Release 1.1's netlist
fails it. Applied with patch -p1 to a copy of the frozen sources of release 1.1.

--- a/tests/gate/scan_shift_tb.sv
+++ b/tests/gate/scan_shift_tb.sv
@@ -4,9 +4,60 @@
 
 `timescale 1ns / 1ps
 
+// =============================================================================
+// SRAM enables in shift
+// =============================================================================
+
+package scan_sram_counts;
+
+  int unsigned clock_edges   [string];
+  int unsigned enabled_edges [string];
+  int unsigned unknown_edges [string];
+
+endpackage
+
+// Enable monitor, bound into every macro. The enable is the one behind the
+// macro's own BIST multiplexer. Values are taken from before the clock edge
+// because the enables come from flops on the same clock and can change in the
+// edge's time step.
+module scan_sram_enable (
+  input logic A_CLK,
+  input logic A_MEN,
+  input logic A_BIST_EN,
+  input logic A_BIST_MEN
+);
+
+  localparam string PREFIX = "scan_shift_tb.dut.";
+  localparam string SUFFIX = ".u_scan_sram";
+
+  string path;
+  string macro;
+
+  wire enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
+
+  initial begin
+    path  = $sformatf("%m");
+    macro = path.substr(PREFIX.len(), path.len() - SUFFIX.len() - 1);
+    scan_sram_counts::clock_edges[macro]   = 0;
+    scan_sram_counts::enabled_edges[macro] = 0;
+    scan_sram_counts::unknown_edges[macro] = 0;
+  end
+
+  always @(posedge A_CLK)
+    if ($sampled(scan_shift_tb.dut.scan_en) === 1'b1) begin
+      scan_sram_counts::clock_edges[macro]++;
+      if ($sampled(enable) === 1'b1)
+        scan_sram_counts::enabled_edges[macro]++;
+      else if ($isunknown($sampled(enable)))
+        scan_sram_counts::unknown_edges[macro]++;
+    end
+
+endmodule
+
 module scan_shift_tb;
 
   localparam int      CHAINS = 8;
+  localparam int      MACROS = 8;
   localparam realtime PERIOD = 40.0;
 
   logic       core_clk   = 1'b0;
@@ -42,6 +93,10 @@
     .test_mode  (1'b1)
   );
 
+  // SRAM enable monitors
+  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_sram_enable u_scan_sram (.*);
+  bind RM_IHPSG13_1P_256x32_c2_bm_bist scan_sram_enable u_scan_sram (.*);
+
   // ===========================================================================
   // Shift
   // ===========================================================================
@@ -137,10 +192,43 @@
     end
 
     $display("scan total %0d flops in %0d chains, %0d shift cycles", total, CHAINS, cycles);
+    check_sram_enables();
     if (errors == 0)
       $display("SCAN PASS");
     else
       $display("SCAN FAIL %0d errors", errors);
   endtask
 
+  // ===========================================================================
+  // SRAM enables
+  // ===========================================================================
+
+  // The monitors count from time zero and the check runs after the last shift,
+  // so every shift cycle of the load is covered, the first ones from the
+  // unknown start state included.
+  task automatic check_sram_enables();
+    int unsigned clocks  = 0;
+    int unsigned enabled = 0;
+    int unsigned unknown = 0;
+
+    foreach (scan_sram_counts::clock_edges[macro]) begin
+      $display("scan sram %s enables in shift: %0d edges (%0d unknown) of %0d clock edges", macro,
+               scan_sram_counts::enabled_edges[macro], scan_sram_counts::unknown_edges[macro],
+               scan_sram_counts::clock_edges[macro]);
+      clocks  += scan_sram_counts::clock_edges[macro];
+      enabled += scan_sram_counts::enabled_edges[macro];
+      unknown += scan_sram_counts::unknown_edges[macro];
+    end
+    $display("scan sram enables in shift: %0d edges (%0d unknown) of %0d clock edges", enabled, unknown, clocks);
+
+    if (scan_sram_counts::clock_edges.num() != MACROS) begin
+      $error("scan sram: %0d macros found in the netlist, %0d expected", scan_sram_counts::clock_edges.num(), MACROS);
+      errors++;
+    end
+    if (enabled + unknown > 0) begin
+      $error("scan sram: memory enable high or unknown at %0d clock edges in shift", enabled + unknown);
+      errors++;
+    end
+  endtask
+
 endmodule
