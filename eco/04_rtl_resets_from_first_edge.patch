Release 1.3 change to the RTL: each reset pad clears the first stage of its
synchronizer at once, and core_rst_n both stages of the core's, so every domain
is in reset from its first clock edge after the pad falls, whatever its flops
held. The core reset register takes the request on that edge, unless an update
is between its two writes or BIST is leaving, which hold it off for one more
edge. BIST stops its march on the request itself. In test mode the pads also
clear the registers that drive each domain reset, so leaving test mode needs
no edge in reset. Applied with patch -p1 after the patches of release 1.2.

--- a/rtl/core_reset.sv
+++ b/rtl/core_reset.sv
@@ -6,7 +6,10 @@ module core_reset (
   input  logic clock,
   input  logic pad_reset_n,
   input  logic test_mode,
+  input  logic write_pair,
+  input  logic bist_enable,
   output logic core_quiesce,
+  output logic bist_quiesce,
   output logic reset_n
 );
 
@@ -17,11 +20,13 @@ module core_reset (
   logic synchronized;
   logic request;
 
+  // core_rst_n is timed against core_clk, so the pad clears both stages and
+  // the request rises ahead of the next edge.
   synchronizer #(
     .WIDTH (1)
   ) u_sync (
     .clock    (clock),
-    .reset_n  (1'b1),
+    .reset_n  (pad_reset_n),
     .data_in  (pad_reset_n),
     .data_out (synchronized)
   );
@@ -32,18 +37,23 @@ module core_reset (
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
 
+  // An update between its two writes, or BIST on its way out, keeps the core
+  // out of reset for one edge after the request, so the second write is made
+  // and A_BIST_EN falls after A_BIST_MEN. The first count bounds the hold.
+  assign hold = (write_pair || bist_enable) && !elapsed[0];
+
   always_ff @(posedge clock) begin
     elapsed[0]   <= busy;
     elapsed[1]   <= elapsed[0] && busy;
@@ -51,15 +61,32 @@ module core_reset (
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
 
+  // The march stops on the request itself, so that its last access is made
+  // on the first edge after the pad falls.
   assign core_quiesce = test_mode ? 1'b0 : quiesce_q;
+  assign bist_quiesce = test_mode ? 1'b0 : busy;
 
   test_mux u_bypass (
     .functional_value (reset_n_q),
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
+  // Without CLEAR_SECOND the second stage takes its own clear, so reset_n
+  // reaches the output only through the first stage, on the next edge.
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
@@ -70,12 +70,18 @@ module twc_core #(
   logic receive_reset_n;
   logic transmit_reset_n;
   logic ring_reset_n;
+  logic bist_quiesce;
+  logic bist_enable;
+  logic write_pair;
 
   core_reset u_core_reset (
     .clock        (core_clock),
     .pad_reset_n  (core_rst_n),
     .test_mode    (test_mode),
+    .write_pair   (write_pair),
+    .bist_enable  (bist_enable),
     .core_quiesce (core_quiesce),
+    .bist_quiesce (bist_quiesce),
     .reset_n      (core_reset_n)
   );
 
@@ -201,7 +207,6 @@ module twc_core #(
   logic [63:0] write_data;
   logic [63:0] coef_word;
   logic [31:0] param_word;
-  logic        bist_enable;
   logic        bist_memory_enable;
   logic        bist_write;
   logic        bist_read;
@@ -388,6 +393,7 @@ module twc_core #(
     .coef_stage          (coef_stage),
     .bist_request        (bist_request),
     .update_idle         (update_idle),
+    .write_pair          (write_pair),
     .bank_lock           (bank_lock),
     .write_valid         (write_valid),
     .write_bank          (write_bank),
@@ -428,7 +434,7 @@ module twc_core #(
     .clock              (core_clock),
     .reset_n            (core_reset_n),
     .scan_enable        (scan_en),
-    .core_quiesce       (core_quiesce),
+    .core_quiesce       (bist_quiesce),
     .bist_start         (bist_start),
     .lane_empty         (lane_empty),
     .update_idle        (update_idle),
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -25,6 +25,7 @@ module update_engine (
 
   input  logic             bist_request,
   output logic             update_idle,
+  output logic             write_pair,
 
   output logic [3:0]       bank_lock,
   output logic             write_valid,
@@ -151,6 +152,7 @@ module update_engine (
                 | (state == WRITE_SECOND);
 
   assign update_idle = (state == IDLE);
+  assign write_pair  = (state == WRITE_FIRST) || (state == WRITE_SECOND);
 
   always_ff @(posedge unit_clock or negedge reset_n) begin
     if (!reset_n) begin
