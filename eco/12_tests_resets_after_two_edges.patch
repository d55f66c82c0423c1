Release 1.4 change to the tests: the link and ring domains enter reset at the
second edge after their pad falls, so the four-state start, the random
starts, the resets in every cycle of a transfer and the bench count that
edge, and let the pads fall one edge earlier where a test must enter reset
at a given edge. out_data keeps its last word through a link reset, so the
tests check that it holds, and the netlist bench requires it known only once
a word has left. Applied with patch -p1 after the patch of the timed reset
bench.

--- a/tb/banyoles_twc_tb.sv
+++ b/tb/banyoles_twc_tb.sv
@@ -171,6 +171,34 @@
     ring_low_since = $realtime;
 
   // ---------------------------------------------------------------------------
+  // Held output word
+  // ---------------------------------------------------------------------------
+
+  // out_data keeps its last word through a link reset. That is the word last
+  // taken with out_valid, or a word launched at the edge at which the domain
+  // enters reset, whose out_valid the reset clears. Test mode drives the
+  // chains onto out_data, so no last word is known after it.
+  logic [23:0] last_word;
+  bit          last_word_seen = 1'b0;
+  logic [23:0] monitor_held_word;
+  bit          monitor_word_held = 1'b0;
+
+  always @(posedge test_mode)
+    last_word_seen = 1'b0;
+
+  function automatic void check_held_word(inout logic [23:0] held_word, inout bit word_held, input string where);
+    if (!word_held) begin
+      held_word = out_data;
+      word_held = 1'b1;
+      if (last_word_seen && out_data !== last_word && !sb.pending_word(out_data, $realtime))
+        fail($sformatf("out_data is %06h %s, neither the last word %06h nor the word of a hit in flight", out_data,
+                       where, last_word));
+    end
+    else if (out_data !== held_word)
+      fail($sformatf("out_data changed from %06h to %06h %s", held_word, out_data, where));
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Output monitor
   // ---------------------------------------------------------------------------
 
@@ -194,14 +222,18 @@
       if (!link_rst_n && $realtime - link_low_since > 3.0 * LINK_PERIOD) begin
         if (out_valid)
           fail("out_valid high during link reset");
+        check_held_word(monitor_held_word, monitor_word_held, "during link reset");
         continue;
       end
+      monitor_word_held = 1'b0;
       if (!out_valid)
         continue;
       if ($isunknown(out_data)) begin
         fail($sformatf("out_data unknown with out_valid high: %06h", out_data));
         continue;
       end
+      last_word      = out_data;
+      last_word_seen = 1'b1;
       words_seen++;
       sb.observe(out_data, $realtime);
       if (latency_on)
--- a/tb/banyoles_twc_tests.svh
+++ b/tb/banyoles_twc_tests.svh
@@ -543,10 +543,11 @@
 endtask
 
 // Every port gets the same beats, and the last malformed frame ends on the
-// beat that link_rx samples just after link_rst_n falls. Its count lands on
-// the edge at which the link domain enters reset, so a read while the core
-// half of the receive FIFO is out of RUN may show it or not. The ports count
-// and cross alike on one reset, so RX_MALFORMED0 to 2 must read the same.
+// beat that link_rx samples at the second link edge after link_rst_n falls.
+// Its count lands on that edge, at which the link domain enters reset, so a
+// read while the core half of the receive FIFO is out of RUN may show it or
+// not. The ports count and cross alike on one reset, so RX_MALFORMED0 to 2
+// must read the same.
 task automatic malformed_into_link_reset(port_item_t items [$]);
   ring_request reads [3];
   window       item;
@@ -591,11 +592,12 @@
         port_wait(p, port_queued[p]);
     end
 
-    // The domain enters reset on the first link edge after the fall. The
-    // reset is held until the last read has been executed, because the
-    // held counts are cleared when it ends.
+    // The domain enters reset on the second link edge after the fall, the
+    // first stage having taken the pad half a cycle after it. The reset is
+    // held until the last read has been executed, because the held counts
+    // are cleared when it ends.
     begin
-      wait_until(t_enter - 0.5 * LINK_PERIOD);
+      wait_until(t_enter - 1.5 * LINK_PERIOD);
       item = new(WINDOW_LINK, $realtime);
       sb.add_window(item);
       link_rst_n = 1'b0;
--- a/tb/reset_transfer.sh
+++ b/tb/reset_transfer.sh
@@ -3,6 +3,12 @@
 # reset_transfer.sh    Reset-in-transfer sweeps over seeds
 # -----------------------------------------------------------------------------
 
+# The make rule calls the runner through sh, whose jobs builtin cannot list
+# running jobs, so the limit of four runs at a time needs bash
+if [ -z "${BASH_VERSION:-}" ]; then
+  exec bash "$0" "$@"
+fi
+
 if [ $# -ne 2 ]; then
   echo "usage: $0 OUTDIR SEEDS" >&2
   exit 2
--- a/tb/reset_transfer_tests.svh
+++ b/tb/reset_transfer_tests.svh
@@ -11,7 +11,7 @@
 string   hit_rules      = "none";
 int      transfer_cuts  = 0;
 
-// Pad fall, first edge of the domain after it, pad rise
+// Pad fall, first edge of the domain in reset, pad rise
 realtime cut_fall  = NEVER;
 realtime cut_enter = NEVER;
 realtime cut_rise  = NEVER;
@@ -36,6 +36,18 @@
     fail($sformatf("out_valid is %b at the out_clk edge at %0t, %0.1f ns after the %s reset pad fell", out_valid,
                    $realtime, $realtime - cut_fall, transfer_reset));
 
+// out_data keeps its last word from the first edge of a link reset
+logic [23:0] cut_held_word;
+bit          cut_word_held = 1'b0;
+
+always @(posedge out_clk)
+  if (transfer_reset == "link" && $realtime >= out_quiet_from && $realtime <= out_quiet_until)
+    check_held_word(cut_held_word, cut_word_held,
+                    $sformatf("at the out_clk edge at %0t, %0.1f ns after the link reset pad fell", $realtime,
+                              $realtime - cut_fall));
+  else
+    cut_word_held = 1'b0;
+
 // The ring monitor samples 70 ns after each edge, so the same point is used
 always @(posedge ring_clk) begin
   realtime t_edge;
@@ -113,10 +125,12 @@
 // Pad pulses
 // -----------------------------------------------------------------------------
 
-// The pad falls 3 ns after a link edge, so the next edge is the first edge
-// in reset, and out_valid must be low at every capture after it.
+// The pad falls 3 ns after the link edge two before t_enter, far from the
+// setup window of the next edge, at which the first synchronizer stage takes
+// it. t_enter is then the first edge in reset, and out_valid must be low and
+// out_data held at every capture after it.
 task automatic link_cut(realtime t_enter);
-  wait_until(t_enter - LINK_PERIOD + 3.0);
+  wait_until(t_enter - 2.0 * LINK_PERIOD + 3.0);
   cut_fall        = $realtime;
   cut_enter       = t_enter;
   out_quiet_from  = t_enter;
@@ -153,9 +167,10 @@
   core_was_reset();
 endtask
 
-// The pad falls 70 ns before t_enter, away from the ring monitor's sample
+// The pad falls 70 ns before the ring edge ahead of t_enter, away from the
+// ring monitor's sample, so t_enter is the first edge in reset.
 task automatic ring_cut(realtime t_enter);
-  wait_until(t_enter - 70.0);
+  wait_until(t_enter - RING_PERIOD - 70.0);
   cut_fall        = $realtime;
   cut_enter       = t_enter;
   ring_quiet_from  = t_enter;
@@ -426,12 +441,14 @@
 // Run
 // -----------------------------------------------------------------------------
 
-// The pads fall before the first clock edge, so every domain is in reset from
-// its first edge whatever the start state. The simulator clears a flop only on
-// a falling edge of its reset net, and a net that starts low has none, so a
-// flop behind a stopped clock gate can keep its random value through the first
-// pulse (lane_count of 9 with seed 2). The usual start follows with a second
-// pulse, and the RTL's own assertions stay off until three core edges into it.
+// The pads fall before the first clock edge, so whatever the start state the
+// core is in reset from its first edge, or its second for the second write of
+// an update, and the link and ring domains from their second. The simulator
+// clears a flop only on a falling edge of its reset net, and a net that starts
+// low has none, so a flop behind a stopped clock gate can keep its random
+// value through the first pulse (lane_count of 9 with seed 2). The usual start
+// follows with a second pulse, and the RTL's own assertions stay off until
+// three core edges into it.
 task automatic transfer_start();
   $assertoff;
   #0.5;
--- a/tb/twc_bench_pkg.sv
+++ b/tb/twc_bench_pkg.sv
@@ -369,6 +369,18 @@
       return expected[0].items.size() + expected[1].items.size() + expected[2].items.size();
     endfunction
 
+    // A word that a hit still in flight can give
+    function bit pending_word(logic [23:0] word, realtime t_out);
+      int channel = word[23:14];
+      int port    = port_of[channel];
+
+      foreach (expected[port].items[i])
+        if (hit_channel(expected[port].items[i].hit) == channel &&
+            match_version(expected[port].items[i], word, t_out) >= 0)
+          return 1;
+      return 0;
+    endfunction
+
     // Hits still pending when the chip has gone quiet have not left
     function void close_pending(realtime t_now);
       for (int p = 0; p < 3; p++)
--- a/tests/gate/gate_tb.sv
+++ b/tests/gate/gate_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] REG_PHASE0       = 12'h020;
   localparam logic [11:0] REG_BIST_RESULT0 = 12'h030;
   localparam logic [31:0] ID_VALUE         = 32'h5457_4301;
+  localparam logic [9:0]  HIT_CHANNEL      = 10'd2;
 
   // STATUS bits
   localparam int BIST_RUNNING = 0;
@@ -75,16 +76,18 @@
   logic        link_rst_n = 1'b0;
   logic        ring_rst_n = 1'b0;
   logic        ring_in    = 1'b0;
+  logic  [7:0] hit_data   = 8'h00;
+  logic        hit_frame  = 1'b0;
   wire         ring_out;
   wire  [23:0] out_data;
   wire         out_valid;
   wire         out_clk;
 
   banyoles_twc dut (
-    .hit0_data  (8'h00),
+    .hit0_data  (hit_data),
     .hit1_data  (8'h00),
     .hit2_data  (8'h00),
-    .hit0_frame (1'b0),
+    .hit0_frame (hit_frame),
     .hit1_frame (1'b0),
     .hit2_frame (1'b0),
     .link_clk   (link_clk),
@@ -131,15 +134,20 @@
   // Control outputs
   // ===========================================================================
 
-  // out_data is reset and holds its last word between hits, so it must be
-  // known whenever out_valid is low.
+  // out_data holds its last word between hits and through a link reset,
+  // which leaves it as it was, so it is known once the first word has left.
   bit checking = 1'b0;
+  bit word_left = 1'b0;
   int unknown_seen = 0;
 
-  always @(checking or out_valid or out_clk or ring_out or out_data) begin
+  always @(posedge out_clk)
+    if (out_valid === 1'b1)
+      word_left = 1'b1;
+
+  always @(checking or word_left or out_valid or out_clk or ring_out or out_data) begin
     if (checking) begin
       if ($isunknown(out_valid) || $isunknown(out_clk) || $isunknown(ring_out) ||
-          (out_valid === 1'b0 && $isunknown(out_data))) begin
+          ((out_valid === 1'b1 || word_left) && $isunknown(out_data))) begin
         if (unknown_seen < 10)
           fail($sformatf("unknown output: out_valid %b out_clk %b ring_out %b out_data %h",
                          out_valid, out_clk, ring_out, out_data));
@@ -260,6 +268,40 @@
 
     for (int bank = 0; bank < 8; bank++)
       expect_read(REG_BIST_RESULT0 + 12'(bank), 32'h0, $sformatf("BIST_RESULT%0d", bank));
+
+    // The banks now give the identity correction, so one hit leaves as a
+    // known word, which out_data then holds.
+    send_hit({HIT_CHANNEL, 13'h0123, 9'h045});
+  endtask
+
+  // Beats are driven 2 ns after a link edge, most significant byte first.
+  // The word must leave once, on the hit's channel.
+  task automatic send_hit(logic [31:0] hit);
+    int words = 0;
+
+    for (int beat = 0; beat < 4; beat++) begin
+      @(posedge link_clk);
+      #2.0;
+      hit_frame = beat == 0;
+      hit_data  = hit[31 - 8 * beat -: 8];
+    end
+    @(posedge link_clk);
+    #2.0;
+    hit_frame = 1'b0;
+    hit_data  = 8'h00;
+
+    repeat (100) begin
+      @(posedge out_clk);
+      if (out_valid === 1'b1) begin
+        words++;
+        if (out_data[23:14] !== hit[31:22])
+          fail($sformatf("word %h for a hit on channel %0d", out_data, hit[31:22]));
+      end
+    end
+    if (words != 1)
+      fail($sformatf("%0d words for one hit", words));
+    else if (out_data[23:14] === hit[31:22])
+      $display("hit on channel %0d leaves as %h", hit[31:22], out_data);
   endtask
 
   initial begin
--- a/tests/gate/reset_start_tb.sv
+++ b/tests/gate/reset_start_tb.sv
@@ -162,9 +162,13 @@
   // ===========================================================================
 
   // A domain of the case is checked from the edge after its pad falls at
-  // which the reset must be asserted: e1 for link and ring, e2 for the core,
-  // whose reset waits one edge when an update has its second write to make.
-  // The resets that bring the other domains to a known state are not checked.
+  // which the reset must be asserted, e2 for every domain. The first link and
+  // ring synchronizer stages take the pad at e1 and the second at e2, and the
+  // core reset waits one edge when an update has its second write to make.
+  // The pads are low from time zero, outside any setup window, so the third
+  // edge never applies. The link and ring resets that bring the other domains
+  // to a known state are checked as falls in a running domain, below, and the
+  // core reset that does so is not checked.
   wire [2:0] pads = {ring_rst_n, link_rst_n, core_rst_n};
   bit  [2:0] under_test;
   bit        in_reset [3];
@@ -213,7 +217,7 @@
   task automatic watch_domain(int domain);
     fork
       begin
-        repeat (domain == CORE ? 2 : 1)
+        repeat (2)
           wait_domain_edge(domain);
         #(SETTLE);
         in_reset[domain] = 1'b1;
@@ -248,12 +252,12 @@
 
   always @(in_reset[LINK] or receive_reset_n or transmit_reset_n)
     if (in_reset[LINK] && (receive_reset_n !== 1'b0 || transmit_reset_n !== 1'b0))
-      fail("link reset released", $sformatf("receive reset %b transmit reset %b from e1 of link_rst_n",
+      fail("link reset released", $sformatf("receive reset %b transmit reset %b from e2 of link_rst_n",
                                             receive_reset_n, transmit_reset_n));
 
   always @(in_reset[RING] or ring_reset_n)
     if (in_reset[RING] && ring_reset_n !== 1'b0)
-      fail("ring reset released", $sformatf("ring reset %b from e1 of ring_rst_n", ring_reset_n));
+      fail("ring reset released", $sformatf("ring reset %b from e2 of ring_rst_n", ring_reset_n));
 
   always @(in_reset[LINK] or out_valid)
     if (in_reset[LINK] && out_valid !== 1'b0)
@@ -272,6 +276,100 @@
       fail("frame taken in reset", $sformatf("ring node receive state %b", ring_receive_state));
 
   // ===========================================================================
+  // Falls in a running domain
+  // ===========================================================================
+
+  // A link or ring pad that falls while its domain runs must leave the domain
+  // running at e1 and put it in reset from e2, and the checks above then hold
+  // until the pad rises. An edge at the instant of the fall may already take
+  // the pad, and then e1 is not checked.
+  realtime last_edge [3] = '{-1.0, -1.0, -1.0};
+
+  always @(posedge link_clk)
+    last_edge[LINK] = $realtime;
+
+  always @(posedge ring_clk)
+    last_edge[RING] = $realtime;
+
+  function automatic logic [1:0] domain_resets(int domain);
+    return domain == LINK ? {receive_reset_n, transmit_reset_n} : {2{ring_reset_n}};
+  endfunction
+
+  task automatic watch_running_fall(int domain);
+    realtime fall;
+    bit      edge_at_fall;
+
+    fall         = $realtime;
+    edge_at_fall = last_edge[domain] == fall;
+    if (domain_resets(domain) !== 2'b11) begin
+      $display("%0.3f ns: %s pad fell with the domain reset at %b, its edges not checked", $realtime,
+               domain_name(domain), domain_resets(domain));
+      return;
+    end
+
+    wait_domain_edge(domain);
+    if ($realtime == fall) begin
+      edge_at_fall = 1'b1;
+      wait_domain_edge(domain);
+    end
+    #(SETTLE);
+    if (edge_at_fall)
+      $display("%0.3f ns: %s pad fell at an edge, e1 not checked", $realtime, domain_name(domain));
+    else if (domain_resets(domain) !== 2'b11)
+      fail($sformatf("%s reset early", domain_name(domain)),
+           $sformatf("domain reset %b at e1 of a fall at %0.3f ns, expected released until e2",
+                     domain_resets(domain), fall));
+
+    wait_domain_edge(domain);
+    #(SETTLE);
+    in_reset[domain] = 1'b1;
+    $display("%0.3f ns: %s pad fell at %0.3f ns, domain reset %b at e2", $realtime, domain_name(domain), fall,
+             domain_resets(domain));
+    wait (pads[domain] === 1'b1);
+    in_reset[domain] = 1'b0;
+  endtask
+
+  always @(negedge link_rst_n)
+    if ($realtime > 0.0 && !under_test[LINK])
+      watch_running_fall(LINK);
+
+  always @(negedge ring_rst_n)
+    if ($realtime > 0.0 && !under_test[RING])
+      watch_running_fall(RING);
+
+  // ===========================================================================
+  // Output word through a link reset
+  // ===========================================================================
+
+  // out_data keeps its last word through a link reset. Up to the edge at
+  // which the domain enters reset it may still take a word, through its data
+  // gate, so a change with the gate closed is a clear, and once the domain
+  // is in reset no change is allowed. The word, the gate enable and the
+  // transmit reset are sampled on the falling link edge, half a cycle from
+  // the rising edges that move them.
+  wire data_gate_enable = dut.\u_core.u_link_tx.u_data_gate.u_cell .GATE;
+
+  logic [23:0] last_data;
+  logic        last_gate;
+  logic        last_transmit_reset_n;
+  bit          data_sampled = 1'b0;
+
+  always @(negedge link_clk) begin
+    if (data_sampled && out_data !== last_data && (link_rst_n === 1'b0 || last_transmit_reset_n !== 1'b1)) begin
+      if (last_transmit_reset_n !== 1'b1)
+        fail("out_data in reset", $sformatf("out_data %h changed to %h with the link domain in reset", last_data,
+                                            out_data));
+      else if (last_gate !== 1'b1)
+        fail("out_data cleared", $sformatf("out_data %h changed to %h with its data gate closed", last_data,
+                                           out_data));
+    end
+    last_data             = out_data;
+    last_gate             = data_gate_enable;
+    last_transmit_reset_n = transmit_reset_n;
+    data_sampled          = 1'b1;
+  end
+
+  // ===========================================================================
   // SRAM pins
   // ===========================================================================
 
--- a/tests/gate/reset_x_tb.sv
+++ b/tests/gate/reset_x_tb.sv
@@ -102,20 +102,25 @@
   // Windows
   // ===========================================================================
 
-  // Link and ring outputs must be known and low from e1 of their clock, the
-  // core's from e2, while every pad stays low.
-  bit link_checked = 1'b0;
-  bit ring_checked = 1'b0;
-  bit core_checked = 1'b0;
+  // Every control output must be known and low from e2 of its clock while
+  // every pad stays low. The first link and ring synchronizer stages take the
+  // pad at e1 and the second at e2, and the core waits one edge for the second
+  // write of an update. The pads are low long before e1, outside any setup
+  // window, so the third edge never applies.
+  bit          link_checked = 1'b0;
+  bit          ring_checked = 1'b0;
+  bit          core_checked = 1'b0;
+  logic [23:0] held_data;
 
   initial begin
-    @(posedge link_clk);
+    repeat (2) @(posedge link_clk);
     #(SETTLE);
+    held_data    = out_data;
     link_checked = 1'b1;
   end
 
   initial begin
-    @(posedge ring_clk);
+    repeat (2) @(posedge ring_clk);
     #(SETTLE);
     ring_checked = 1'b1;
   end
@@ -143,19 +148,25 @@
 
   always @(link_checked or receive_reset_n or transmit_reset_n)
     if (link_checked && (receive_reset_n !== 1'b0 || transmit_reset_n !== 1'b0))
-      fail("link reset", $sformatf("receive reset %b transmit reset %b after e1", receive_reset_n, transmit_reset_n));
+      fail("link reset", $sformatf("receive reset %b transmit reset %b after e2", receive_reset_n, transmit_reset_n));
 
   always @(link_checked or out_valid or out_clk)
     if (link_checked && (out_valid !== 1'b0 || $isunknown(out_clk)))
-      fail("output port", $sformatf("out_valid %b out_clk %b after e1", out_valid, out_clk));
+      fail("output port", $sformatf("out_valid %b out_clk %b after e2", out_valid, out_clk));
+
+  // The link reset leaves out_data as it was, unknown from an unknown start
+  always @(link_checked or out_data)
+    if (link_checked && out_data !== held_data)
+      fail("output data", $sformatf("out_data %h after e2, %h when the link domain entered reset", out_data,
+                                    held_data));
 
   always @(ring_checked or ring_reset_n)
     if (ring_checked && ring_reset_n !== 1'b0)
-      fail("ring reset", $sformatf("ring reset %b after e1", ring_reset_n));
+      fail("ring reset", $sformatf("ring reset %b after e2", ring_reset_n));
 
   always @(ring_checked or ring_out)
     if (ring_checked && ring_out !== 1'b0)
-      fail("ring_out", $sformatf("ring_out %b after e1", ring_out));
+      fail("ring_out", $sformatf("ring_out %b after e2", ring_out));
 
   always @(core_checked or core_reset_n)
     if (core_checked && core_reset_n !== 1'b0)
@@ -170,8 +181,8 @@
 
   initial begin
     #(RESET_MIN);
-    $display("at %0.1f ns: core reset %b, link resets %b %b, ring reset %b, out_valid %b, ring_out %b",
-             $realtime, core_reset_n, receive_reset_n, transmit_reset_n, ring_reset_n, out_valid, ring_out);
+    $display("at %0.1f ns: core reset %b, link resets %b %b, ring reset %b, out_valid %b, out_data %h, ring_out %b",
+             $realtime, core_reset_n, receive_reset_n, transmit_reset_n, ring_reset_n, out_valid, out_data, ring_out);
     if (errors == 0)
       $display("RESET_X PASS");
     else
