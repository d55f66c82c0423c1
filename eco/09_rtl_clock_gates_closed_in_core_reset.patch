Release 1.4 change to the RTL: the core reset closes the clock gates whose
enables or groups the clears of the core reset register reach after, or
within 0.2 ns of, the next edge's setup time. These are the memory and
control gates of every bank channel, the five core-half gates of each
receive FIFO, the level and dropped-word gates of the output FIFO, the
command and response gates of the mailbox, the merger unit gate and the
lane's stage 1 and stage 3 gates. No SRAM is then clocked from the edge
after the clear until the core leaves reset, and no register behind these
gates takes an edge while the clears settle. Applied with patch -p1 after
the patches of release 1.3.

--- a/rtl/bank_channel.sv
+++ b/rtl/bank_channel.sv
@@ -51,9 +51,12 @@
 
   assign control_enable = (|bank_request) | (|read_enable) | (|capture_loaded) | (|bist_fail) | bist_enable;
 
+  // The control and memory gates are closed while the core is in reset, so
+  // the clears never reach a macro pin or a gate enable inside a sampling
+  // window, and no SRAM is clocked from the edge after the clear.
   clock_gate u_control_gate (
     .clock       (clock),
-    .enable      (control_enable),
+    .enable      (control_enable && reset_n),
     .scan_enable (scan_enable),
     .gated_clock (control_clock)
   );
@@ -75,7 +78,7 @@
     // so it runs beside the pick instead of after it.
     clock_gate u_memory_gate (
       .clock       (clock),
-      .enable      (bank_request[bank] | write_select[bank] | bist_memory_enable),
+      .enable      ((bank_request[bank] | write_select[bank] | bist_memory_enable) & reset_n),
       .scan_enable (scan_enable),
       .gated_clock (memory_clock)
     );
--- a/rtl/correction_lane.sv
+++ b/rtl/correction_lane.sv
@@ -82,9 +82,11 @@
   // Stage gates
   // The stage-1 gate opens on any registered head hit rather than on the
   // pick, so no gate enable hangs on the arbitration logic.
+  // The stage 1 and stage 3 gates are closed in reset, so their unreset data
+  // takes no edge while the clears settle.
   clock_gate u_stage1_gate (
     .clock       (clock),
-    .enable      (head_pending),
+    .enable      (head_pending && reset_n),
     .scan_enable (scan_enable),
     .gated_clock (stage1_clock)
   );
@@ -98,7 +100,7 @@
 
   clock_gate u_stage3_gate (
     .clock       (lane_clock),
-    .enable      (stage2_valid),
+    .enable      (stage2_valid && reset_n),
     .scan_enable (scan_enable),
     .gated_clock (stage3_clock)
   );
--- a/rtl/hit_merger.sv
+++ b/rtl/hit_merger.sv
@@ -53,9 +53,10 @@
 
   assign unit_enable = (|head_valid) | ~lane_idle | ~credit_available;
 
+  // Closed in reset, so the clears reach no sampled pin
   clock_gate u_unit_gate (
     .clock       (clock),
-    .enable      (unit_enable),
+    .enable      (unit_enable && reset_n),
     .scan_enable (scan_enable),
     .gated_clock (unit_clock)
   );
--- a/rtl/mailbox.sv
+++ b/rtl/mailbox.sv
@@ -168,9 +168,10 @@
     end
   end
 
+  // Closed in reset, so the clears reach no sampled pin
   clock_gate u_command_gate (
     .clock       (core_clock),
-    .enable      (copy),
+    .enable      (copy && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (command_clock)
   );
@@ -210,9 +211,10 @@
     end
   end
 
+  // Closed in reset, so the held response never takes a changing value
   clock_gate u_response_gate (
     .clock       (core_clock),
-    .enable      (store),
+    .enable      (store && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (response_clock)
   );
--- a/rtl/out_fifo.sv
+++ b/rtl/out_fifo.sv
@@ -157,9 +157,10 @@
   // twice or not at all.
   assign level_next = core_run_next ? (write_binary_next - read_binary_core) : 5'd0;
 
+  // Closed in reset, so the clears reach no sampled pin
   clock_gate u_level_gate (
     .clock       (core_clock),
-    .enable      (level_next != out_level),
+    .enable      ((level_next != out_level) && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (level_clock)
   );
@@ -175,9 +176,10 @@
   // Refused words
   assign refuse = out_write && !write;
 
+  // Closed in reset, so the clears reach no sampled pin
   clock_gate u_dropped_gate (
     .clock       (core_clock),
-    .enable      (refuse),
+    .enable      (refuse && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (dropped_clock)
   );
--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -270,9 +270,11 @@
 
   assign write_sync_enable = busy_core || !core_run || (write_sync_tail != 2'd0);
 
+  // Each gate of this half is closed while the core is in reset, so no clear
+  // reaches its enable or its registers inside a sampling window.
   clock_gate u_write_sync_gate (
     .clock       (core_clock),
-    .enable      (write_sync_enable),
+    .enable      (write_sync_enable && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (write_sync_clock)
   );
@@ -303,7 +305,7 @@
   // The gate enables leave out pop, which comes late from the pick.
   clock_gate u_read_pointer_gate (
     .clock       (core_clock),
-    .enable      (core_clearing || more),
+    .enable      ((core_clearing || more) && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (read_pointer_clock)
   );
@@ -318,7 +320,7 @@
 
   clock_gate u_valid_gate (
     .clock       (core_clock),
-    .enable      (head_valid || more || !core_run_next),
+    .enable      ((head_valid || more || !core_run_next) && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (valid_clock)
   );
@@ -335,7 +337,7 @@
 
   clock_gate u_head_gate (
     .clock       (core_clock),
-    .enable      (more),
+    .enable      (more && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (head_clock)
   );
@@ -377,7 +379,7 @@
 
   clock_gate u_count_core_gate (
     .clock       (core_clock),
-    .enable      (count_change || count_start || (count_window != 2'd0)),
+    .enable      ((count_change || count_start || (count_window != 2'd0)) && core_reset_n),
     .scan_enable (scan_enable),
     .gated_clock (count_core_clock)
   );
