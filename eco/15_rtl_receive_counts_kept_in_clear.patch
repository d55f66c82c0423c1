Release 1.5 change to the RTL: the link half of each receive FIFO clears
RX_MALFORMED and RX_DROPPED only on the edge that enters CLEAR after a link
reset. The half stays in CLEAR until the core half leaves STOP, which a core
reset holds, and the hits refused or malformed in that wait are now counted
instead of cleared at the next edge. Pointers and toggles keep their clear
in CLEAR. Applied with patch -p1 after the patches of release 1.4.

--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -190,6 +190,7 @@
   // Counters
   logic [7:0] malformed_gray;
   logic [7:0] dropped_gray;
+  logic       count_clear;
   logic       count_event;
   logic       count_flip;
   logic       count_toggle;
@@ -197,19 +198,23 @@
   logic       count_pending;
   logic       count_clock;
 
+  // The counters are cleared only on the edge that enters CLEAR (state 2'b11)
+  // after a link reset. The half can wait in CLEAR while the core is held in
+  // reset, and the hits refused or malformed in that wait are counted.
+  assign count_clear = link_own_clearing && (link_levels[1:0] != 2'b11);
   assign count_event = malformed || refuse || count_pending;
   assign count_flip  = count_event && !count_recent;
 
   clock_gate u_count_gate (
     .clock       (link_clock),
-    .enable      (malformed || refuse || link_own_clearing || count_pending || count_recent),
+    .enable      (malformed || refuse || count_clear || count_pending || count_recent),
     .scan_enable (scan_enable),
     .gated_clock (count_clock)
   );
 
   // Cleared only when the link domain itself was reset, never by the core.
   always_ff @(posedge count_clock) begin
-    if (link_own_clearing) begin
+    if (count_clear) begin
       malformed_gray <= '0;
       dropped_gray   <= '0;
     end else begin
