Release 1.2 change to the bench: the test_mode run checks that a scan shift
during BIST leaves the banks as they were written, which holds only with the
SRAM enables held low in shift, and its time limit grows to take the check.
Applied with patch -p1 to a copy of the frozen sources of release 1.1.

--- a/tb/banyoles_twc_tb.sv
+++ b/tb/banyoles_twc_tb.sv
@@ -1035,7 +1035,7 @@
       "random":    return 700.0e3;
       "errors":    return 950.0e3;
       "banks":     return 800.0e3;
-      "test_mode": return 100.0e3;
+      "test_mode": return 150.0e3;
       default:     return 1600.0e3;
     endcase
   endfunction
--- a/tb/banyoles_twc_tests.svh
+++ b/tb/banyoles_twc_tests.svh
@@ -1072,6 +1072,148 @@
   repeat (39) @(posedge core_clk);
   expect_scan_clock_read(REG_CONTROL, 32'h4, "CONTROL after a core reset");
   expect_scan_clock_read(REG_ID, ID_VALUE, "ID after a core reset");
+
+  banks_kept_through_shift();
+endtask
+
+// -----------------------------------------------------------------------------
+// test_mode: bank contents through a scan shift
+// -----------------------------------------------------------------------------
+
+// One row of channels covers every bank. BIST clears ROW_MARCHED before
+// scan_en rises and reaches ROW_SHIFTED only while scan_en is high.
+localparam int ROW_MARCHED = 20;
+localparam int ROW_SHIFTED = 120;
+
+// Only the status is read, because the next frame may start after the start
+// bit while the data bits still leave.
+task automatic scan_clock_send(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
+                               input string name);
+  logic [48:0] frame = {1'b1, opcode, address, data};
+  logic [3:0]  status;
+  int          waited = 0;
+
+  for (int i = 48; i >= 0; i--) begin
+    @(posedge core_clk);
+    #(core_period / 2.0);
+    ring_in = frame[i];
+  end
+  @(posedge core_clk);
+  #(core_period / 2.0);
+  ring_in = 1'b0;
+
+  do begin
+    @(posedge core_clk);
+    #(core_period * 0.75);
+    waited++;
+  end while (ring_out !== 1'b1 && waited < 400);
+  for (int i = 3; i >= 0; i--) begin
+    @(posedge core_clk);
+    #(core_period * 0.75);
+    status[i] = ring_out;
+  end
+  if (waited >= 400 || status !== STATUS_DONE)
+    fail($sformatf("%s in test mode: status %0d after %0d cycles, expected 0", name, status, waited));
+endtask
+
+task automatic wait_core_cycle(longint cycle);
+  while (core_cycles < cycle) begin
+    @(posedge core_clk);
+    #(core_period / 2.0);
+  end
+endtask
+
+task automatic banks_kept_through_shift();
+  logic [63:0] coef [2];
+  logic [63:0] zeros [2] = '{64'h0, 64'h0};
+  logic [31:0] param [4];
+  longint      frame_end;
+  realtime     period = 8.695;
+  realtime     t_rise;
+
+  // Words written with scan_en low
+  coef_variant(0, coef);
+  for (int s = 0; s < 4; s++)
+    scan_clock_send(OP_WRITE, REG_COEF_STAGE0 + 12'(s), coef[s / 2][63 - 32 * (s % 2) -: 32], "COEF_STAGE write");
+  for (int bank = 0; bank < 4; bank++) begin
+    param[bank] = make_param(16'(16'h0240 + 16'h0130 * bank), 11'(16'h0150 - 16'h00c0 * bank), 4'(bank + 2), 1'b0);
+    scan_clock_send(OP_COEF_UPDATE, 12'(4 * ROW_SHIFTED + bank), 32'h0, "COEF_UPDATE");
+    scan_clock_send(OP_PARAM_WRITE, 12'(4 * ROW_SHIFTED + bank), param[bank], "PARAM_WRITE");
+    scan_clock_send(OP_PARAM_WRITE, 12'(4 * ROW_MARCHED + bank), param[bank], "PARAM_WRITE");
+  end
+
+  // BIST from an idle chip. The last bit of the frame is sampled 50 edges on.
+  frame_end = core_cycles + 50;
+  scan_clock_send(OP_WRITE, REG_BIST_START, 32'h1, "BIST_START write");
+
+  // up(w0) writes address a in cycle a of the march, which is taken to start
+  // up to 64 cycles after the frame. scan_en is high at least from address
+  // 112 to address 248, over param address 120 and coefficient addresses 240
+  // and 241 of ROW_SHIFTED, and ROW_MARCHED (up to address 41) is cleared
+  // before.
+  wait_core_cycle(frame_end + 64 + 48);
+  scan_en = 1'b1;
+  wait_core_cycle(frame_end + 312);
+
+  // Test mode is left in the order of the specification: the resets act
+  // directly with the clock stopped, as between scan loads, so no capture
+  // cycle meets the march, and the clock then runs seven capture cycles in
+  // reset, so that the synchronizers and the core reset sequence follow the
+  // pins before test_mode falls.
+  core_clock_on = 1'b0;
+  #(core_period);
+  scan_en    = 1'b0;
+  core_rst_n = 1'b0;
+  link_rst_n = 1'b0;
+  ring_rst_n = 1'b0;
+  #(core_period);
+  core_clock_on = 1'b1;
+  repeat (7) @(posedge core_clk);
+  #(core_period / 2.0);
+  core_clock_on = 1'b0;
+  #(core_period);
+  test_mode = 1'b0;
+
+  for (int bank = 0; bank < 4; bank++) begin
+    channel_version version;
+    version = sb.add_version(4 * ROW_SHIFTED + bank, coef, param[bank], $realtime);
+    version.t_confirm = $realtime;
+    version = sb.add_version(4 * ROW_MARCHED + bank, zeros, 32'h0, $realtime);
+    version.t_confirm = $realtime;
+  end
+
+  // Functional mode from the minimum reset
+  void'($value$plusargs("period_ns=%f", period));
+  core_period   = period;
+  core_clock_on = 1'b1;
+  link_clock_on = 1'b1;
+  ring_clock_on = 1'b1;
+  #(RESET_MIN + 5.0);
+  ring_rst_n = 1'b1;
+  link_rst_n = 1'b1;
+  @(posedge core_clk);
+  #1.0;
+  core_rst_n = 1'b1;
+  t_rise = $realtime;
+  repeat (4) @(posedge link_clk);
+  out_check_on = 1'b1;
+
+  // Both segments of each channel
+  foreach (pool[p])
+    pool[p].clear();
+  for (int bank = 0; bank < 4; bank++) begin
+    pool[sb.port_of[4 * ROW_SHIFTED + bank]].push(4 * ROW_SHIFTED + bank);
+    pool[sb.port_of[4 * ROW_MARCHED + bank]].push(4 * ROW_MARCHED + bank);
+  end
+  wait_until(link_edge_after(t_rise, 8));
+  fork
+    both_segments(0);
+    both_segments(1);
+    both_segments(2);
+  join
+  settle(3'b000);
+  if (sb.seen_total != 16)
+    fail($sformatf("%0d of 16 hits left after the scan shift", sb.seen_total));
 endtask
 
 // -----------------------------------------------------------------------------
