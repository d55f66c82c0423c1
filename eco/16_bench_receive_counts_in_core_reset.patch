Release 1.5 change to the bench: the resets run ends with a core reset that
outlasts a link reset, the link reset falling 11 ns before it or 490 ns into
it, and with the core reset alone. Nine hits on every port, three of them on
port 1 after malformed frames, meet the core reset after the link reset has
ended, and RX_DROPPED0 to 2 and RX_MALFORMED0 to 2 must count them. Release
1.4 counts none. Applied with patch -p1 after the patches of release 1.4.

--- a/tb/banyoles_twc_tests.svh
+++ b/tb/banyoles_twc_tests.svh
@@ -616,6 +616,111 @@
                    reads[0].read_data, reads[1].read_data, reads[2].read_data));
 endtask
 
+// The link reset falls 11 ns before a core reset or 490 ns into it, or is
+// left out, and it ends while the core reset is still held. Ports 0 and 2
+// then send nine hits at line rate, and port 1 nine hits of which the first
+// three each end a malformed frame of one, two and three beats. The core
+// refuses every hit, so each RX_DROPPED adds 9 and RX_MALFORMED1 adds 3, from
+// zero after the link reset, or else from the counts of the case before.
+int receive_counts [6];
+
+// core_rst_n changes 6 ns after a core edge, inside its input window
+task automatic core_pad(input logic value, output realtime t_change);
+  @(posedge core_clk);
+  #6.0;
+  core_rst_n = value;
+  t_change = $realtime;
+endtask
+
+task automatic receive_beats(int port, int malformed, realtime t_edge);
+  wait_until(t_edge - LINK_PERIOD - 1.0);
+  for (int i = 0; i < 9; i++) begin
+    if (i < malformed) begin
+      port_queue[port].push('{BEATS_MALFORMED, random_hit(port), i + 1});
+      port_queued[port]++;
+    end
+    port_queue[port].push('{BEATS_HIT, random_hit(port), 0});
+    port_queued[port]++;
+  end
+  port_wait(port, port_queued[port]);
+endtask
+
+task automatic receive_counts_case(string name, bit link_on, realtime link_delay);
+  window       link_item;
+  window       core_item;
+  ring_request reads [6];
+  realtime     t_fall;
+  realtime     t_link;
+  realtime     t_release;
+  realtime     t_rise;
+  int          added [6] = '{9, 9, 9, 0, 3, 0};
+  int          last_read = 0;
+
+  // Pads fall
+  @(posedge core_clk);
+  t_link = $realtime + core_period + 6.0 + link_delay;
+  fork
+    core_pad(1'b0, t_fall);
+    if (link_on) begin
+      wait_until(t_link);
+      link_item = new(WINDOW_LINK, $realtime);
+      sb.add_window(link_item);
+      link_rst_n = 1'b0;
+      last_link_reset = $realtime;
+    end
+  join
+  core_item = new(WINDOW_CORE, t_fall);
+  sb.add_window(core_item);
+
+  // Link pad rises, beats, then the core pad rises
+  t_release = t_link + 1140.0;
+  fork
+    if (link_on) begin
+      wait_until(t_release);
+      link_rst_n = 1'b1;
+      link_item.t_rise  = $realtime;
+      link_item.t_edge3 = link_edge_after($realtime, 3);
+      link_item.t_edge8 = link_edge_after($realtime, 8);
+    end
+    receive_beats(0, 0, link_edge_after(t_release, 10));
+    receive_beats(1, 3, link_edge_after(t_release, 8));
+    receive_beats(2, 0, link_edge_after(t_release, 10));
+    begin
+      wait_until(t_release + 534.0 - core_period);
+      core_pad(1'b1, t_rise);
+    end
+  join
+  core_item.t_rise  = t_rise;
+  core_item.t_edge8 = link_edge_after(t_rise, 8);
+  core_was_reset();
+
+  // Counters from the first command frame that the core executes. Without
+  // the link reset only the counters that change are read, to save time.
+  wait_first_command(t_rise);
+  for (int r = 0; r < 6; r++)
+    if (link_on || added[r] > 0) begin
+      reads[r] = new_request(OP_READ, r < 3 ? REG_RX_DROPPED + 12'(r) : REG_RX_MALFORMED + 12'(r - 3), 32'h0);
+      ring_issue(reads[r]);
+      last_read = reads[r].number;
+    end
+  ring_wait(last_read);
+
+  for (int r = 0; r < 6; r++) begin
+    int    expected;
+    string counter;
+    if (reads[r] == null)
+      continue;
+    expected = (link_on ? 0 : receive_counts[r]) + added[r];
+    if (expected > 255)
+      expected = 255;
+    counter = r < 3 ? $sformatf("RX_DROPPED%0d", r) : $sformatf("RX_MALFORMED%0d", r - 3);
+    if (reads[r].read_data != 32'(expected))
+      fail($sformatf("receive counts in core reset: %s reads %0d after %s, expected %0d", counter,
+                     reads[r].read_data, name, expected));
+    receive_counts[r] = int'(reads[r].read_data);
+  end
+endtask
+
 task automatic test_resets();
   realtime     t_rise;
   realtime     t_edge;
@@ -836,6 +941,13 @@
   settle(3'b000);
 
   core_clock_held_ring_reset();
+
+  // Receive counters of a core reset that outlasts a link reset. The control
+  // case without the link reset adds to the counts of the first.
+  receive_counts_case("a link reset from 11 ns before the core reset", 1'b1, -11.0);
+  receive_counts_case("the core reset alone", 1'b0, -11.0);
+  receive_counts_case("a link reset from 490 ns into the core reset", 1'b1, 490.0);
+  settle(3'b000);
 endtask
 
 // -----------------------------------------------------------------------------
