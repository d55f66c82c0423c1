Release 1.4 change to the timed benches: no functional reset clears out_data
any more, so it may be unknown until the first word has left, and a link
reset leaves it as it was, except for a word loaded at the edge at which the
domain enters reset. The reset bench judges out_data at the pins at each
edge of the output data gate's clock against the domain reset and the word
at the register inputs, and the BIST bench, which sends no hit, requires
out_data to hold while it checks the outputs. Applied with patch -p1 after
the patch of the exit and entry edge tests.

--- a/tests/timed/bist_timed_tb.sv
+++ b/tests/timed/bist_timed_tb.sv
@@ -358,11 +358,16 @@
   // ===========================================================================
 
   // ring_out must change within the chip's output budget after each rising
-  // ring_clk edge. No hit is sent, so out_valid stays low.
-  bit      checking = 1'b0;
-  int      output_errors = 0;
-  realtime ring_rise;
-  realtime ring_out_latest = 0.0;
+  // ring_clk edge. No hit is sent, so out_valid stays low and out_data keeps
+  // the value that it had when the checks began. No functional reset clears
+  // out_data, so it may be unknown until a word has left.
+  bit          checking = 1'b0;
+  int          output_errors = 0;
+  realtime     ring_rise;
+  realtime     ring_out_latest = 0.0;
+  bit          word_left = 1'b0;
+  bit          data_held = 1'b0;
+  logic [23:0] held_data;
 
   always @(posedge ring_clk)
     ring_rise = $realtime;
@@ -378,12 +383,21 @@
     end
   end
 
-  always @(checking or ring_out or out_valid or out_clk or out_data) begin
+  always @(posedge out_clk)
+    if (out_valid === 1'b1)
+      word_left = 1'b1;
+
+  always @(checking or ring_out or out_valid or out_clk or out_data or word_left) begin
     if (checking) begin
-      if ($isunknown({ring_out, out_valid, out_clk, out_data}) || out_valid !== 1'b0) begin
+      if (!data_held) begin
+        held_data = out_data;
+        data_held = 1'b1;
+      end
+      if ($isunknown({ring_out, out_valid, out_clk}) || out_valid !== 1'b0 || (word_left && $isunknown(out_data)) ||
+          out_data !== held_data) begin
         if (output_errors < 10)
-          fail($sformatf("outputs ring_out %b out_valid %b out_clk %b out_data %h",
-                         ring_out, out_valid, out_clk, out_data));
+          fail($sformatf("outputs ring_out %b out_valid %b out_clk %b out_data %h, held %h",
+                         ring_out, out_valid, out_clk, out_data, held_data));
         else
           errors++;
         output_errors++;
--- a/tests/timed/reset_timed_tb.sv
+++ b/tests/timed/reset_timed_tb.sv
@@ -345,13 +345,16 @@
 
   // out_data and out_valid are read at the out_clk rising edge, where the
   // receiver captures them, and ring_out at the ring edge after its launch.
+  // No functional reset clears out_data, so it may be unknown until the
+  // first word has left.
   bit          outputs_known = 1'b0;
   bit          strict_words  = 1'b0;
+  bit          word_left     = 1'b0;
   logic [23:0] expected_words [$];
   int          words_seen;
 
   always @(posedge out_clk) begin
-    if (outputs_known && ($isunknown(out_valid) || $isunknown(out_data)))
+    if (outputs_known && ($isunknown(out_valid) || ((out_valid === 1'b1 || word_left) && $isunknown(out_data))))
       fail("unknown output", $sformatf("out_valid %b out_data %h", out_valid, out_data));
     else if (out_valid === 1'b1) begin
       int found [$];
@@ -365,6 +368,8 @@
         fail("unexpected word", $sformatf("out_data %h not among %0d expected words", out_data,
                                           expected_words.size()));
     end
+    if (out_valid === 1'b1)
+      word_left = 1'b1;
   end
 
   always @(out_clk or ring_out)
@@ -374,13 +379,86 @@
   // A domain in reset drives its outputs to rest
 
   always @(posedge out_clk)
-    if (in_reset[LINK] && (out_valid !== 1'b0 || out_data !== '0))
+    if (in_reset[LINK] && out_valid !== 1'b0)
       fail("output in link reset", $sformatf("out_valid %b out_data %h", out_valid, out_data));
 
   always @(posedge ring_clk)
     if (in_reset[RING] && ring_out !== 1'b0)
       fail("output in ring reset", $sformatf("ring_out %b", ring_out));
 
+  // out_data keeps its last word through a link reset. A word may still be
+  // loaded at the edge at which the domain enters reset, and no other change
+  // is allowed until the domain leaves it. Each edge of the data gate's clock
+  // is judged at the next one, from out_data at the pins at both edges, the
+  // domain reset just before them, and the word at the register inputs if
+  // the gated clock pulsed. out_clk comes late with out_data, by about a link
+  // period at the slow corner, so its captures do not line up with the link
+  // edges and are not used here.
+  wire        transmit_clock = dut.\u_core.u_link_tx.u_data_gate.u_cell .CLK;
+  wire        data_clock     = dut.\u_core.u_link_tx.u_data_gate.u_cell .GCLK;
+  wire [23:0] data_input     = {dut.\u_core.u_link_tx.out_data[23]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[22]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[21]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[20]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[19]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[18]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[17]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[16]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[15]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[14]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[13]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[12]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[11]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[10]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[9]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[8]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[7]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[6]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[5]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[4]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[3]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[2]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[1]$_DFF_PN0_ .D,
+                                dut.\u_core.u_link_tx.out_data[0]$_DFF_PN0_ .D};
+
+  logic [23:0] data_before_edge;
+  logic        reset_before_edge = 1'bx;
+  bit          loaded;
+  logic [23:0] loaded_word;
+  bit          edge_seen = 1'b0;
+  int          held_edges;
+  int          entry_loads;
+
+  always @(posedge data_clock) begin
+    loaded      = 1'b1;
+    loaded_word = data_input;
+  end
+
+  always @(posedge transmit_clock) begin
+    if (edge_seen) begin
+      if (reset_before_edge === 1'b0) begin
+        held_edges++;
+        if (out_data !== data_before_edge)
+          fail("out_data in link reset", $sformatf("out_data %h changed to %h at a link edge in reset",
+                                                   data_before_edge, out_data));
+      end
+      else if (reset_before_edge === 1'b1 && transmit_reset_n === 1'b0 && out_data !== data_before_edge) begin
+        if (loaded && out_data === loaded_word)
+          entry_loads++;
+        else if (loaded)
+          fail("out_data in link reset", $sformatf("out_data %h changed to %h at the entry edge, loaded word %h",
+                                                   data_before_edge, out_data, loaded_word));
+        else
+          fail("out_data in link reset", $sformatf("out_data %h changed to %h at the entry edge, no word loaded",
+                                                   data_before_edge, out_data));
+      end
+    end
+    data_before_edge  = out_data;
+    reset_before_edge = transmit_reset_n;
+    loaded            = 1'b0;
+    edge_seen         = 1'b1;
+  end
+
   // ===========================================================================
   // Memories
   // ===========================================================================
@@ -1408,6 +1486,8 @@
                  histogram(release_edges[sync]));
     $display("%0d words at out_data, traffic %0d %0d %0d hits", words_seen, traffic_sent[0], traffic_sent[1],
              traffic_sent[2]);
+    $display("out_data held at %0d link edges in reset, changed by a load at %0d entry edges", held_edges,
+             entry_loads);
     if (errors == 0)
       $display("RESET TIMED PASS");
     else begin
