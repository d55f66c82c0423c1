Release 1.3 change to the constraints: core_rst_n is timed as an input of
core_clk, because its clear of the core synchronizer now reaches the quiesce
and reset registers within the cycle. The mode files source their neighbours
from their own folder, so that the patched copy reads its own ports file.
Applied with patch -p1 after the RTL patch of release 1.3.

--- a/constraints/bist.sdc
+++ b/constraints/bist.sdc
@@ -2,7 +2,7 @@
 # bist.sdc    Memory BIST mode constraints
 # ------------------------------------------------------------------------------
 
-source constraints/clocks.sdc
+source [file join [file dirname [info script]] clocks.sdc]
 
 # ==============================================================================
 # Mode
@@ -17,5 +17,5 @@ set_case_analysis 0 [get_ports scan_en]
 # at the core clock while the merger and the update engine are drained.
 set_case_analysis 1 [get_pins {u_core.u_mbist.bist_enable$*/Q}]
 
-source constraints/ports.sdc
-source constraints/crossings.sdc
+source [file join [file dirname [info script]] ports.sdc]
+source [file join [file dirname [info script]] crossings.sdc]
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -2,7 +2,7 @@
 # func.sdc    Functional mode constraints
 # ------------------------------------------------------------------------------
 
-source constraints/clocks.sdc
+source [file join [file dirname [info script]] clocks.sdc]
 
 # ==============================================================================
 # Mode
@@ -17,5 +17,5 @@ set_case_analysis 0 [get_ports scan_en]
 # follow the merger and the update engine.
 set_case_analysis 0 [get_pins {u_core.u_mbist.bist_enable$*/Q}]
 
-source constraints/ports.sdc
-source constraints/crossings.sdc
+source [file join [file dirname [info script]] ports.sdc]
+source [file join [file dirname [info script]] crossings.sdc]
--- a/constraints/ports.sdc
+++ b/constraints/ports.sdc
@@ -41,12 +41,18 @@ set_output_delay -clock ring_clk -min  0.0 [get_ports ring_out]
 # Reset pads
 # ==============================================================================
 
-# Each reset pad is sampled by a two-flop synchronizer in its own domain and
-# has no timing relation to any clock, so its path is bounded instead of timed.
-# The input delay against the domain's clock only gives the path a start, and
-# the bound replaces that clock's period.
-set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
+# core_rst_n is driven from core_clk, and its clear of the core synchronizer
+# reaches the quiesce and reset registers within the cycle, so it is timed
+# as an input of that clock. The core clock tree's 4.4 ns of latency at slow
+# sets the earliest change that meets removal at the synchronizer.
+set_input_delay -clock core_clk -max 8.0 [get_ports core_rst_n]
+set_input_delay -clock core_clk -min 4.0 [get_ports core_rst_n]
+
+# link_rst_n and ring_rst_n have no timing relation to any clock. Each clears
+# the first stage of its synchronizer alone, so its path is bounded instead of
+# timed. The input delay against the domain's clock only gives the path a
+# start, and the bound replaces that clock's period.
 set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]
 set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
-set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
-set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
+set_max_delay 8.0 -ignore_clock_latency -from [get_ports {link_rst_n ring_rst_n}]
+set_false_path -hold -from [get_ports {link_rst_n ring_rst_n}]
