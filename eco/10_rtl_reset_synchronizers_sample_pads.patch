Release 1.4 change to the RTL: in functional mode the first stage of the
link and ring reset synchronizers samples its pad like any synchronizer, and
only the test clear (pad low in test mode) clears it. The second stage, which
drives the domain reset, therefore never samples an asynchronous change, and
the domain enters reset at the second or third edge after the pad falls.
The output data registers take the transmit test clear alone, so out_data
keeps its last word through a link reset while out_valid is low. Applied
with patch -p1 after the patch of the clock gates.

--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -6,26 +6,27 @@
   input  logic clock,
   input  logic pad_reset_n,
   input  logic test_mode,
-  output logic reset_n
+  output logic reset_n,
+  output logic test_reset_n
 );
 
   logic synchronized;
 
-  // The pad clears the first stage at once, so the domain is in reset from
-  // its first edge whatever the stages held, and assertion and release both
-  // follow the domain's own clock. In test mode the pad clears the second
-  // stage as well, so the domain stays in reset when test_mode falls.
+  // In functional mode the first stage samples the pad like any synchronizer,
+  // so the second stage, which drives the domain reset, never samples an
+  // asynchronous change. Assertion and release both follow the domain's own
+  // clock. In test mode the pad clears both stages, so the domain stays in
+  // reset when test_mode falls.
   logic test_clear_n;
 
   assign test_clear_n = pad_reset_n || !test_mode;
+  assign test_reset_n = test_clear_n;
 
   synchronizer #(
-    .WIDTH        (1),
-    .CLEAR_SECOND (1'b0)
+    .WIDTH (1)
   ) u_sync (
-    .clock          (clock),
-    .reset_n        (pad_reset_n),
-    .second_reset_n (test_clear_n),
+    .clock    (clock),
+    .reset_n  (test_clear_n),
     .data_in  (pad_reset_n),
     .data_out (synchronized)
   );
--- a/rtl/twc_core.sv
+++ b/rtl/twc_core.sv
@@ -69,6 +69,7 @@
   logic core_quiesce;
   logic receive_reset_n;
   logic transmit_reset_n;
+  logic transmit_test_reset_n;
   logic ring_reset_n;
   logic bist_enable;
   logic second_write;
@@ -86,22 +87,25 @@
   reset_synchronizer u_receive_reset (
     .clock       (receive_clock),
     .pad_reset_n (link_rst_n),
-    .test_mode   (test_mode),
-    .reset_n     (receive_reset_n)
+    .test_mode    (test_mode),
+    .reset_n      (receive_reset_n),
+    .test_reset_n ()
   );
 
   reset_synchronizer u_transmit_reset (
     .clock       (transmit_clock),
     .pad_reset_n (link_rst_n),
-    .test_mode   (test_mode),
-    .reset_n     (transmit_reset_n)
+    .test_mode    (test_mode),
+    .reset_n      (transmit_reset_n),
+    .test_reset_n (transmit_test_reset_n)
   );
 
   reset_synchronizer u_ring_reset (
     .clock       (ring_clock),
     .pad_reset_n (ring_rst_n),
-    .test_mode   (test_mode),
-    .reset_n     (ring_reset_n)
+    .test_mode    (test_mode),
+    .reset_n      (ring_reset_n),
+    .test_reset_n ()
   );
 
   // ==========================================================================
@@ -292,14 +296,15 @@
   );
 
   link_tx u_link_tx (
-    .clock       (transmit_clock),
-    .reset_n     (transmit_reset_n),
-    .scan_enable (scan_en),
-    .read_valid  (out_read_valid),
-    .read_word   (out_read_word),
-    .read        (out_read),
-    .out_data    (out_data),
-    .out_valid   (out_valid)
+    .clock        (transmit_clock),
+    .reset_n      (transmit_reset_n),
+    .data_reset_n (transmit_test_reset_n),
+    .scan_enable  (scan_en),
+    .read_valid   (out_read_valid),
+    .read_word    (out_read_word),
+    .read         (out_read),
+    .out_data     (out_data),
+    .out_valid    (out_valid)
   );
 
   // ==========================================================================
--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -5,6 +5,7 @@
 module link_tx (
   input  logic        clock,
   input  logic        reset_n,
+  input  logic        data_reset_n,
   input  logic        scan_enable,
   input  logic        read_valid,
   input  logic [23:0] read_word,
@@ -25,7 +26,9 @@
     end
   end
 
-  // Data holds its last word between hits
+  // Data holds its last word between hits and through a link reset. Only the
+  // test clear reaches it, because the link reset's clear through the
+  // transmit tree reaches the far pins after their output window.
   clock_gate u_data_gate (
     .clock       (clock),
     .enable      (read_valid),
@@ -33,8 +36,8 @@
     .gated_clock (data_clock)
   );
 
-  always_ff @(posedge data_clock or negedge reset_n) begin
-    if (!reset_n) begin
+  always_ff @(posedge data_clock or negedge data_reset_n) begin
+    if (!data_reset_n) begin
       out_data <= '0;
     end else begin
       out_data <= read_word;
