Release 1.3 change to the RTL: each reset pad clears the first stage of its
synchronizer at once. In the link and ring domains the second stage, which is
the domain reset, takes that on the next edge. In the core the pad clears both
stages, so the request rises ahead of the next edge, and the core reset
register takes it on that edge, unless an update's first write is under way,
which holds it one more edge for the second write. In test mode the pads
also clear the registers that drive each domain reset, so leaving test mode
needs no edge in reset. Applied with patch -p1 after the patches of release 1.2.

--- a/rtl/core_reset.sv
+++ b/rtl/core_reset.sv
@@ -6,6 +6,8 @@ module core_reset (
   input  logic clock,
   input  logic pad_reset_n,
   input  logic test_mode,
+  input  logic second_write,
+  input  logic bist_enable,
   output logic core_quiesce,
   output logic reset_n
 );
@@ -17,11 +19,13 @@ module core_reset (
   logic synchronized;
   logic request;
 
+  // core_rst_n is timed against core_clk. It clears both stages, so the
+  // request rises ahead of the next edge.
   synchronizer #(
     .WIDTH (1)
   ) u_sync (
     .clock    (clock),
-    .reset_n  (1'b1),
+    .reset_n  (pad_reset_n),
     .data_in  (pad_reset_n),
     .data_out (synchronized)
   );
@@ -32,18 +36,23 @@ module core_reset (
   // Quiesce, then clear
   // ==========================================================================
 
-  // No register here has a reset. A request of one cycle still runs the
-  // whole sequence, and every register settles from an unknown start while
-  // the request is held.
+  // A request of one cycle still runs the whole sequence, and every register
+  // here settles from an unknown start within two edges of the request.
   logic       active;
   logic       busy;
   logic [3:0] elapsed;
   logic       quiesce_q;
   logic       reset_n_q;
   logic       clear_issued;
+  logic       hold;
 
   assign busy = request || active;
 
+  // An update whose first write is under way keeps the core out of reset for
+  // one more edge, so its second write is made. The first count bounds the
+  // hold, and BIST, which never overlaps an update, stops it.
+  assign hold = second_write && !bist_enable && !elapsed[0];
+
   always_ff @(posedge clock) begin
     elapsed[0]   <= busy;
     elapsed[1]   <= elapsed[0] && busy;
@@ -51,10 +60,24 @@ module core_reset (
     elapsed[3]   <= elapsed[2] && busy;
     active       <= busy && !(clear_issued && !request);
     quiesce_q    <= busy;
-    reset_n_q    <= !(elapsed[3] && busy);
     clear_issued <= elapsed[3] && busy;
   end
 
+  // The pad clears the register in test mode alone, so the core stays in
+  // reset when test_mode falls. In functional mode the register follows the
+  // clock, which lets the hold act.
+  logic test_clear_n;
+
+  assign test_clear_n = pad_reset_n || !test_mode;
+
+  always_ff @(posedge clock or negedge test_clear_n) begin
+    if (!test_clear_n) begin
+      reset_n_q <= 1'b0;
+    end else begin
+      reset_n_q <= !busy || hold;
+    end
+  end
+
   // ==========================================================================
   // Test bypass
   // ==========================================================================
--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -11,13 +11,21 @@ module reset_synchronizer (
 
   logic synchronized;
 
-  // The pad is sampled, not applied asynchronously, so assertion and release
-  // both follow the domain's own clock.
+  // The pad clears the first stage at once, so the domain is in reset from
+  // its first edge whatever the stages held, and assertion and release both
+  // follow the domain's own clock. In test mode the pad clears the second
+  // stage as well, so the domain stays in reset when test_mode falls.
+  logic test_clear_n;
+
+  assign test_clear_n = pad_reset_n || !test_mode;
+
   synchronizer #(
-    .WIDTH (1)
+    .WIDTH        (1),
+    .CLEAR_SECOND (1'b0)
   ) u_sync (
-    .clock    (clock),
-    .reset_n  (1'b1),
+    .clock          (clock),
+    .reset_n        (pad_reset_n),
+    .second_reset_n (test_clear_n),
     .data_in  (pad_reset_n),
     .data_out (synchronized)
   );
--- a/rtl/synchronizer.sv
+++ b/rtl/synchronizer.sv
@@ -3,23 +3,36 @@
 // ----------------------------------------------------------------------------
 
 module synchronizer #(
-  parameter int WIDTH = 1
+  parameter int WIDTH        = 1,
+  parameter bit CLEAR_SECOND = 1'b1
 ) (
   input  logic             clock,
   input  logic             reset_n,
+  input  logic             second_reset_n = 1'b1,
   input  logic [WIDTH-1:0] data_in,
   output logic [WIDTH-1:0] data_out
 );
 
   logic [WIDTH-1:0] stage1;
   logic [WIDTH-1:0] stage2;
+  logic             stage2_reset_n;
+
+  // Without CLEAR_SECOND the second stage takes its clear from
+  // second_reset_n, and reset_n clears the first stage alone.
+  assign stage2_reset_n = CLEAR_SECOND ? reset_n : second_reset_n;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       stage1 <= '0;
-      stage2 <= '0;
     end else begin
       stage1 <= data_in;
+    end
+  end
+
+  always_ff @(posedge clock or negedge stage2_reset_n) begin
+    if (!stage2_reset_n) begin
+      stage2 <= '0;
+    end else begin
       stage2 <= stage1;
     end
   end
--- a/rtl/twc_core.sv
+++ b/rtl/twc_core.sv
@@ -70,11 +70,15 @@ module twc_core #(
   logic receive_reset_n;
   logic transmit_reset_n;
   logic ring_reset_n;
+  logic bist_enable;
+  logic second_write;
 
   core_reset u_core_reset (
     .clock        (core_clock),
     .pad_reset_n  (core_rst_n),
     .test_mode    (test_mode),
+    .second_write (second_write),
+    .bist_enable  (bist_enable),
     .core_quiesce (core_quiesce),
     .reset_n      (core_reset_n)
   );
@@ -201,7 +205,6 @@ module twc_core #(
   logic [63:0] write_data;
   logic [63:0] coef_word;
   logic [31:0] param_word;
-  logic        bist_enable;
   logic        bist_memory_enable;
   logic        bist_write;
   logic        bist_read;
@@ -388,6 +391,7 @@ module twc_core #(
     .coef_stage          (coef_stage),
     .bist_request        (bist_request),
     .update_idle         (update_idle),
+    .second_write        (second_write),
     .bank_lock           (bank_lock),
     .write_valid         (write_valid),
     .write_bank          (write_bank),
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -25,6 +25,7 @@ module update_engine (
 
   input  logic             bist_request,
   output logic             update_idle,
+  output logic             second_write,
 
   output logic [3:0]       bank_lock,
   output logic             write_valid,
@@ -150,7 +151,8 @@ module update_engine (
                 | ((state == WRITE_FIRST) & write_kind)
                 | (state == WRITE_SECOND);
 
-  assign update_idle = (state == IDLE);
+  assign update_idle  = (state == IDLE);
+  assign second_write = (state == WRITE_FIRST) && write_valid && !write_kind;
 
   always_ff @(posedge unit_clock or negedge reset_n) begin
     if (!reset_n) begin
