Release 1.4 change to the tests for the mutants that its bench leaves
alive: the random-start netlist test gains a test-mode exit from a scan load
of all ones with the pads low, after which every domain must stay in reset,
and link resets under traffic, where out_valid must be low at every out_clk
edge from the link domain's entry edge. The bench's output monitor judges
out_valid from that edge too. Applied with patch -p1 after the patch of the
reset tests.

Release 1.4 change to the tests: three mutants of the reset logic survive the
bench. The random-start netlist test gains a test-mode exit from a scan load
that leaves every flop at 1, after which every domain must be in reset from
the fall of test_mode with no SRAM enabled, and link resets under traffic, in
which a word launched at the entry edge must not be captured on out_clk. The
bench checks out_valid at every capture from the link domain's entry edge to
the one after its exit edge, not from three link periods after the fall.
Applied with patch -p1 after the patch of the reset tests.

--- a/tb/banyoles_twc_tb.sv
+++ b/tb/banyoles_twc_tb.sv
@@ -153,7 +153,6 @@
 
   bit      out_check_on  = 1'b0;
   bit      ring_check_on = 1'b0;
-  realtime link_low_since = 0.0;
   realtime ring_low_since = 0.0;
   int      words_seen     = 0;
   realtime latency_min    = 1.0e9;
@@ -164,8 +163,27 @@
     sb.fail($realtime, message);
   endfunction
 
-  always @(negedge link_rst_n)
-    link_low_since = $realtime;
+  // The link domain enters reset at the second link edge after link_rst_n
+  // falls and leaves it at the second after the pad rises. The third edge
+  // that a fall or rise inside the first stage's setup window may give never
+  // applies, because the simulated chip has no setup window. A word launched
+  // at the entry edge is cleared at once, and one launched at the exit edge
+  // is still launched in reset, so every capture from the entry edge to the
+  // one after the exit edge must see out_valid low.
+  realtime link_entry = NEVER;
+  realtime link_exit  = NEVER;
+
+  always @(negedge link_rst_n) begin
+    link_entry = link_edge_after($realtime, 2);
+    link_exit  = NEVER;
+  end
+
+  always @(posedge link_rst_n)
+    link_exit = link_edge_after($realtime, 2);
+
+  function automatic bit link_in_reset(realtime t);
+    return t > link_entry && t < link_exit + LINK_PERIOD;
+  endfunction
 
   always @(negedge ring_rst_n)
     ring_low_since = $realtime;
@@ -219,9 +237,10 @@
         fail("out_valid is unknown");
         continue;
       end
-      if (!link_rst_n && $realtime - link_low_since > 3.0 * LINK_PERIOD) begin
+      if (link_in_reset($realtime)) begin
         if (out_valid)
-          fail("out_valid high during link reset");
+          fail($sformatf("out_valid high during link reset, at the capture %0.1f ns after the entry edge",
+                         $realtime - link_entry));
         check_held_word(monitor_held_word, monitor_word_held, "during link reset");
         continue;
       end
--- a/tests/gate/reset_probes.py
+++ b/tests/gate/reset_probes.py
@@ -156,6 +156,22 @@
         lines.append("endtask")
         lines.append("")
 
+    # Scan state of every flop, written into the level-reset models
+    if not arguments.pins_only:
+        lines.append(f"localparam int FLOPS_ALL = {len(flops)};")
+        lines.append("task automatic load_flops(logic value);")
+        for _, name, _ in flops:
+            lines.append(f"  {reference(name, 'state')} = value;")
+        lines.append("endtask")
+        lines.append("")
+        lines.append("function automatic int count_flops(logic value);")
+        lines.append("  int count = 0;")
+        for _, name, _ in flops:
+            lines.append(f"  count += {reference(name, 'Q')} === value;")
+        lines.append("  return count;")
+        lines.append("endfunction")
+        lines.append("")
+
     with open(arguments.output, "w") as handle:
         handle.write("\n".join(lines) + "\n")
     for root, count in sorted(roots.items()):
--- a/tests/gate/reset_start.sh
+++ b/tests/gate/reset_start.sh
@@ -85,7 +85,7 @@
 bondpad=${BONDPAD_MODEL:-$gate_dir/../../views/bondpad_70x70.v}
 jobs=${RESET_JOBS:-4}
 [ "$jobs" -le 4 ] 2>/dev/null || jobs=4
-cases=${RESET_CASES:-core link ring all}
+cases=${RESET_CASES:-core link ring all exit traffic}
 timeout_seconds=${RESET_TIMEOUT:-300}
 
 for file in "$netlist" "$gate_dir/reset_start_tb.sv" "$gate_dir/reset_flops.v" "$gate_dir/reset_probes.py" \
@@ -165,7 +165,7 @@
         END { for (r in count) printf "%d %s\n", count[r], r }' | sort -rn | head -n 3 |
         awk '{ n = $1; $1 = ""; printf "%s%s x%d", (NR > 1 ? ";" : ""), $0, n }')
     [ "$missing" -gt 0 ] && reasons="$reasons; $missing runs left no result"
-    printf '%-5s %4d pass %4d fail  (%s)%s\n' "$case_name" "$passes" "$failures" "$times" \
+    printf '%-7s %4d pass %4d fail  (%s)%s\n' "$case_name" "$passes" "$failures" "$times" \
         "${reasons:+  first reasons:$reasons}"
 done
 
--- a/tests/gate/reset_start_tb.sv
+++ b/tests/gate/reset_start_tb.sv
@@ -26,6 +26,7 @@
   localparam int CORE = 0;
   localparam int LINK = 1;
   localparam int RING = 2;
+  localparam int NONE = 3;
 
   int unsigned seed = 1;
   string       test_case = "";
@@ -43,6 +44,9 @@
   logic link_clk = 1'b0;
   logic ring_clk = 1'b0;
 
+  // core_clk is the scan clock, held low through a test-mode exit
+  bit core_running = !$test$plusargs("case=exit");
+
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("case=%s", test_case));
@@ -54,7 +58,7 @@
       begin
         #(core_phase);
         forever begin
-          core_clk = 1'b1;
+          core_clk = core_running;
           #(CORE_PERIOD / 2.0);
           core_clk = 1'b0;
           #(CORE_PERIOD / 2.0);
@@ -86,6 +90,10 @@
   logic link_rst_n = !$test$plusargs("case=link") && !$test$plusargs("case=all");
   logic ring_rst_n = !$test$plusargs("case=ring") && !$test$plusargs("case=all");
 
+  // The exit case starts in test mode after the last shift edge
+  logic test_mode = $test$plusargs("case=exit");
+  logic scan_en   = $test$plusargs("case=exit");
+
   logic [7:0] hit_data  [3];
   logic [2:0] hit_frame = '0;
   logic       ring_in   = 1'b0;
@@ -116,8 +124,8 @@
     .core_rst_n (core_rst_n),
     .link_rst_n (link_rst_n),
     .ring_rst_n (ring_rst_n),
-    .scan_en    (1'b0),
-    .test_mode  (1'b0)
+    .scan_en    (scan_en),
+    .test_mode  (test_mode)
   );
 
   // ===========================================================================
@@ -248,21 +256,44 @@
 
   always @(in_reset[CORE] or core_reset_n)
     if (in_reset[CORE] && core_reset_n !== 1'b0)
-      fail("core reset released", $sformatf("core reset %b from e2 of core_rst_n", core_reset_n));
+      fail("core reset released", $sformatf("core reset %b with the core due in reset", core_reset_n));
 
   always @(in_reset[LINK] or receive_reset_n or transmit_reset_n)
     if (in_reset[LINK] && (receive_reset_n !== 1'b0 || transmit_reset_n !== 1'b0))
-      fail("link reset released", $sformatf("receive reset %b transmit reset %b from e2 of link_rst_n",
+      fail("link reset released", $sformatf("receive reset %b transmit reset %b with the link domain due in reset",
                                             receive_reset_n, transmit_reset_n));
 
   always @(in_reset[RING] or ring_reset_n)
     if (in_reset[RING] && ring_reset_n !== 1'b0)
-      fail("ring reset released", $sformatf("ring reset %b from e2 of ring_rst_n", ring_reset_n));
+      fail("ring reset released", $sformatf("ring reset %b with the ring domain due in reset", ring_reset_n));
 
   always @(in_reset[LINK] or out_valid)
     if (in_reset[LINK] && out_valid !== 1'b0)
       fail("out_valid in reset", $sformatf("out_valid %b", out_valid));
 
+  // The receiver captures out_valid on the rising edge of out_clk, half a
+  // link cycle after the edge that launched it. A word launched at the entry
+  // edge must not be captured, and the word launched at the exit edge, the
+  // second link edge after the pad rises, is still launched in reset. The
+  // captures are checked from the entry edge to the one after the exit edge.
+  bit out_quiet = 1'b0;
+
+  always @(posedge in_reset[LINK])
+    out_quiet = 1'b1;
+
+  always @(negedge in_reset[LINK]) begin
+    repeat (2)
+      @(posedge link_clk);
+    @(posedge out_clk);
+    #(SETTLE);
+    if (!in_reset[LINK])
+      out_quiet = 1'b0;
+  end
+
+  always @(posedge out_clk)
+    if (out_quiet && out_valid !== 1'b0)
+      fail("out_valid captured in reset", $sformatf("out_valid %b at the out_clk rising edge", out_valid));
+
   always @(in_reset[LINK] or link_capture)
     if (in_reset[LINK] && link_capture !== '0)
       fail("hit taken in reset", $sformatf("frame and active flops of link_rx %b", link_capture));
@@ -329,12 +360,13 @@
     in_reset[domain] = 1'b0;
   endtask
 
+  // In test mode the pads act directly, and the exit case checks them itself
   always @(negedge link_rst_n)
-    if ($realtime > 0.0 && !under_test[LINK])
+    if ($realtime > 0.0 && !under_test[LINK] && test_mode === 1'b0)
       watch_running_fall(LINK);
 
   always @(negedge ring_rst_n)
-    if ($realtime > 0.0 && !under_test[RING])
+    if ($realtime > 0.0 && !under_test[RING] && test_mode === 1'b0)
       watch_running_fall(RING);
 
   // ===========================================================================
@@ -346,7 +378,8 @@
   // gate, so a change with the gate closed is a clear, and once the domain
   // is in reset no change is allowed. The word, the gate enable and the
   // transmit reset are sampled on the falling link edge, half a cycle from
-  // the rising edges that move them.
+  // the rising edges that move them. Test mode drives the scan chains onto
+  // out_data, so sampling starts again after it.
   wire data_gate_enable = dut.\u_core.u_link_tx.u_data_gate.u_cell .GATE;
 
   logic [23:0] last_data;
@@ -354,20 +387,24 @@
   logic        last_transmit_reset_n;
   bit          data_sampled = 1'b0;
 
-  always @(negedge link_clk) begin
-    if (data_sampled && out_data !== last_data && (link_rst_n === 1'b0 || last_transmit_reset_n !== 1'b1)) begin
-      if (last_transmit_reset_n !== 1'b1)
-        fail("out_data in reset", $sformatf("out_data %h changed to %h with the link domain in reset", last_data,
-                                            out_data));
-      else if (last_gate !== 1'b1)
-        fail("out_data cleared", $sformatf("out_data %h changed to %h with its data gate closed", last_data,
-                                           out_data));
-    end
-    last_data             = out_data;
-    last_gate             = data_gate_enable;
-    last_transmit_reset_n = transmit_reset_n;
-    data_sampled          = 1'b1;
-  end
+  always @(negedge link_clk)
+    if (test_mode !== 1'b0) begin
+      data_sampled = 1'b0;
+    end
+    else begin
+      if (data_sampled && out_data !== last_data && (link_rst_n === 1'b0 || last_transmit_reset_n !== 1'b1)) begin
+        if (last_transmit_reset_n !== 1'b1)
+          fail("out_data in reset", $sformatf("out_data %h changed to %h with the link domain in reset", last_data,
+                                              out_data));
+        else if (last_gate !== 1'b1)
+          fail("out_data cleared", $sformatf("out_data %h changed to %h with its data gate closed", last_data,
+                                             out_data));
+      end
+      last_data             = out_data;
+      last_gate             = data_gate_enable;
+      last_transmit_reset_n = transmit_reset_n;
+      data_sampled          = 1'b1;
+    end
 
   // ===========================================================================
   // SRAM pins
@@ -471,10 +508,13 @@
   // Traffic while in reset
   // ===========================================================================
 
-  // Every port sends back-to-back hits while link_rst_n is low
+  // Every port sends back-to-back hits while link_rst_n is low, and all the
+  // time while traffic_on is set. The hit frames stay low in test mode.
+  bit traffic_on = 1'b0;
+
   initial
     forever begin
-      wait (link_rst_n === 1'b0);
+      wait (test_mode === 1'b0 && (link_rst_n === 1'b0 || traffic_on));
       fork
         forever
           for (int beat = 0; beat < 4; beat++) begin
@@ -483,7 +523,7 @@
             for (int port = 0; port < 3; port++)
               hit_data[port] = 8'($urandom);
           end
-        wait (link_rst_n === 1'b1);
+        wait (test_mode !== 1'b0 || (link_rst_n === 1'b1 && !traffic_on));
       join_any
       disable fork;
       hit_frame = '0;
@@ -493,14 +533,14 @@
   // them after the release carries 4, not the ID.
   initial
     forever begin
-      wait (ring_rst_n === 1'b0);
+      wait (ring_rst_n === 1'b0 && test_mode === 1'b0);
       fork
         forever
           for (int i = 48; i >= 0; i--) begin
             @(negedge ring_clk);
             ring_in = NOISE_FRAME[i];
           end
-        wait (ring_rst_n === 1'b1);
+        wait (ring_rst_n === 1'b1 || test_mode !== 1'b0);
       join_any
       disable fork;
       ring_in = 1'b0;
@@ -656,15 +696,139 @@
     join
   endtask
 
+  // ===========================================================================
+  // Test-mode exit
+  // ===========================================================================
+
+  // The exit case starts in test mode just after a scan load that left every
+  // flop at 1, the synchronizer stages and reset registers included. The load
+  // writes the state of each flop model. Test mode is then left in the order
+  // of the interface notes, each change with core_clk held low: scan_en, the
+  // three reset pads, then test_mode. In test mode each pad also clears the
+  // registers that drive its domain reset, so every domain must be in reset
+  // from the fall of test_mode, before any edge of its clock, and no SRAM may
+  // be enabled at a core edge while core_rst_n is low. test_mode falls 1 ns
+  // after a falling link edge with ring_clk low, so that no clock mux makes
+  // an edge of its own.
+  bit exit_srams_checked = 1'b0;
+
+  always @(negedge core_clk or posedge exit_srams_checked)
+    if (exit_srams_checked)
+      for (int bank = 0; bank < 8; bank++)
+        if (selected_enable(bank) !== 1'b0)
+          fail("SRAM enabled in reset", $sformatf("%s A_BIST_EN %b A_MEN %b A_BIST_MEN %b after test mode",
+                                                  sram_name[bank], sram_bist_en[bank], sram_men[bank],
+                                                  sram_bist_men[bank]));
+
+  task automatic case_exit();
+    int loaded;
+
+    #0.5;
+    load_flops(1'b1);
+    #(SETTLE);
+    loaded = count_flops(1'b1);
+    if (loaded != FLOPS_ALL)
+      fail("scan load", $sformatf("%0d of %0d flops hold 1 after the scan load", loaded, FLOPS_ALL));
+    else
+      $display("%0.3f ns: all %0d flops hold 1 after the scan load", $realtime, FLOPS_ALL);
+    scan_en = 1'b0;
+    #1.0;
+    core_rst_n = 1'b0;
+    #1.0;
+    link_rst_n = 1'b0;
+    #1.0;
+    ring_rst_n = 1'b0;
+    #(SETTLE);
+    in_reset = '{1'b1, 1'b1, 1'b1};
+
+    @(negedge ring_clk);
+    @(negedge link_clk);
+    #1.0;
+    test_mode    = 1'b0;
+    core_running = 1'b1;
+    $display("%0.3f ns: test_mode fell, core reset %b, receive reset %b, transmit reset %b, ring reset %b",
+             $realtime, core_reset_n, receive_reset_n, transmit_reset_n, ring_reset_n);
+    #(SETTLE);
+    exit_srams_checked = 1'b1;
+
+    // Every clock runs with the resets low for the minimum length
+    #(RESET_MIN);
+    for (int domain = 0; domain < 3; domain++)
+      check_domain_flops(domain);
+    ring_rst_n = 1'b1;
+    in_reset[RING] = 1'b0;
+    link_rst_n = 1'b1;
+    in_reset[LINK] = 1'b0;
+    @(posedge core_clk);
+    #1.0;
+    core_rst_n = 1'b1;
+    in_reset[CORE] = 1'b0;
+    exit_srams_checked = 1'b0;
+    fork
+      send_hit();
+      begin
+        wait_ring_edges(40);
+        read_id("at the 40th ring edge after core_rst_n", 1'b0);
+      end
+    join
+  endtask
+
+  // ===========================================================================
+  // Link resets under traffic
+  // ===========================================================================
+
+  // Every domain is reset from its random start and released. Every port then
+  // sends hits back to back, and the link pad falls on a falling link edge,
+  // half a cycle ahead of e1, so the domain enters reset at e2. The data gate
+  // enable, sampled on the falling edge before e2, shows whether a word is
+  // launched at e2. Cuts follow one another until two have met such a word,
+  // and the case fails if none of twelve does.
+  task automatic case_traffic();
+    int cuts = 0;
+    int met  = 0;
+
+    reset_others(NONE);
+    traffic_on = 1'b1;
+    while (met < 2 && cuts < 12) begin
+      bit word_at_entry;
+      #500.0;
+      @(negedge link_clk);
+      link_rst_n = 1'b0;
+      @(posedge link_clk);
+      @(negedge link_clk);
+      word_at_entry = data_gate_enable === 1'b1;
+      met += word_at_entry;
+      cuts++;
+      $display("%0.3f ns: link cut %0d under traffic, %0s at the entry edge", $realtime, cuts,
+               word_at_entry ? "a word launched" : "no word");
+      #(RESET_MIN);
+      link_rst_n = 1'b1;
+    end
+    if (met == 0)
+      fail("no word at the entry edge", $sformatf("none of %0d link cuts under traffic met a word launched at e2",
+                                                  cuts));
+
+    // First access once the lane has drained
+    traffic_on = 1'b0;
+    #2000.0;
+    send_hit();
+  endtask
+
+  // ===========================================================================
+  // Run
+  // ===========================================================================
+
   initial begin
     #0.5;
     $display("case %s seed %0d, clocks start at %0.3f %0.3f %0.3f ns", test_case, seed,
              core_phase, link_phase, ring_phase);
     case (test_case)
-      "core":  case_core();
-      "link":  case_link();
-      "ring":  case_ring();
-      "all":   case_all();
+      "core":    case_core();
+      "link":    case_link();
+      "ring":    case_ring();
+      "all":     case_all();
+      "exit":    case_exit();
+      "traffic": case_traffic();
       default: fail("setup", $sformatf("unknown case '%s'", test_case));
     endcase
     #100.0;
