Release 1.3 change to the testbench: the run test=reset_transfer asserts each
domain reset in every cycle of one transfer through a receive FIFO, the output
FIFO or the mailbox, from a random start, and checks the ports, the counters,
the words and the first access after the release. tb/reset_transfer.sh runs
every block and reset. The resets run takes link_rst_n low half a link period
before the edge at which the link domain now enters reset. The checks hold
only on the RTL of release 1.3.
Applied with patch -p1 after the other patches of release 1.3.

--- a/tb/banyoles_twc_tb.sv
+++ b/tb/banyoles_twc_tb.sv
@@ -1025,6 +1025,7 @@ module banyoles_twc_tb;
   // ---------------------------------------------------------------------------
 
   `include "banyoles_twc_tests.svh"
+  `include "reset_transfer_tests.svh"
 
   // ---------------------------------------------------------------------------
   // Run control
--- a/tb/banyoles_twc_tests.svh
+++ b/tb/banyoles_twc_tests.svh
@@ -591,11 +591,11 @@ task automatic malformed_into_link_reset(port_item_t items [$]);
         port_wait(p, port_queued[p]);
     end
 
-    // The domain enters reset on the second link edge after the fall. The
+    // The domain enters reset on the first link edge after the fall. The
     // reset is held until the last read has been executed, because the
     // held counts are cleared when it ends.
     begin
-      wait_until(t_enter - 1.5 * LINK_PERIOD);
+      wait_until(t_enter - 0.5 * LINK_PERIOD);
       item = new(WINDOW_LINK, $realtime);
       sb.add_window(item);
       link_rst_n = 1'b0;
@@ -1222,7 +1222,7 @@ endtask
 
 // One process for each test keeps each compiled function small
 string test_list [$] = '{"full_load", "idle", "one_port", "updates", "resets", "bist", "errors", "latency",
-                         "random", "banks", "test_mode"};
+                         "random", "banks", "test_mode", "reset_transfer"};
 bit    test_go   = 1'b0;
 bit    test_done = 1'b0;
 
--- /dev/null
+++ b/tb/reset_transfer.sh
@@ -0,0 +1,128 @@
+#!/bin/bash
+# -----------------------------------------------------------------------------
+# reset_transfer.sh    Reset-in-transfer sweeps over seeds
+# -----------------------------------------------------------------------------
+
+if [ $# -ne 2 ]; then
+  echo "usage: $0 OUTDIR SEEDS" >&2
+  exit 2
+fi
+
+# The simulator's command prefix comes from the project's tool settings. It
+# may refer to $SIM_SEED, which is set for each run.
+if [ -z "${SIM_BENCH_RANDOM:-}" ]; then
+  echo "reset_transfer: SIM_BENCH_RANDOM is not set; give it the random-start bench" >&2
+  echo "reset_transfer: simulator command prefix of the tools include" >&2
+  exit 2
+fi
+
+repo=$(cd "$(dirname "$0")/.." && pwd)
+mkdir -p "$1" || exit 1
+outdir=$(cd "$1" && pwd)
+seeds=$2
+limit=${RESET_TIMEOUT:-120}
+
+# =============================================================================
+# Files
+# =============================================================================
+
+design=${DESIGN_JSON:-$repo/design.json}
+kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
+bondpad=${BONDPAD_MODEL:-$repo/views/bondpad_70x70.v}
+
+if [ ! -f "$design" ]; then
+  echo "reset_transfer: $design is missing" >&2
+  exit 1
+fi
+
+# Bench first, then the RTL, then the kit cells that the RTL instantiates
+files=$(python3 -c '
+import json, sys
+design = json.load(open(sys.argv[1]))
+bench = design["bench"]
+print(" ".join(bench["files"] + ["+incdir+" + folder for folder in bench["inc"]] + design["files"]))
+' "$design") || exit 1
+
+models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
+models="$models $kit/sg13g2_io/verilog/sg13g2_io.v"
+for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
+  models="$models $kit/sg13g2_sram/verilog/$macro.v"
+done
+models="$models $bondpad"
+
+for file in $files $models; do
+  case $file in
+    +incdir+*) continue ;;
+    /*)        path=$file ;;
+    *)         path=$repo/$file ;;
+  esac
+  if [ ! -f "$path" ]; then
+    echo "reset_transfer: $path is missing" >&2
+    exit 1
+  fi
+done
+
+# =============================================================================
+# One run
+# =============================================================================
+
+# BENCH PASS is looked for anywhere in the log, because the simulator may
+# print its statistics after the verdict.
+run_one() {
+  local block=$1
+  local reset=$2
+  local seed=$3
+  local log=$outdir/$block-$reset-$seed.log
+  local start
+  local code
+  local seconds
+  local verdict
+
+  start=$(date +%s.%N)
+  (
+    cd "$repo" || exit 1
+    SIM_SEED=$seed timeout "$limit" sh -c "$SIM_BENCH_RANDOM"' "$@"' simulator $files $models \
+      +test=reset_transfer +block="$block" +reset="$reset" +seed="$seed"
+  ) > "$log" 2>&1
+  code=$?
+  seconds=$(echo "$(date +%s.%N) - $start" | bc)
+
+  if [ $code -eq 124 ]; then
+    verdict=TIMEOUT
+  elif [ $code -ne 0 ]; then
+    verdict=CRASH
+  elif grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
+    verdict=PASS
+  else
+    verdict=FAIL
+  fi
+  printf '%-8s %-8s %-5s seed %-3s %6.1f s  %s\n' "$verdict" "$block" "$reset" "$seed" "$seconds" "$log"
+}
+
+# =============================================================================
+# Runs
+# =============================================================================
+
+# Every block with the two resets that act on it, four runs at a time
+list=$(mktemp)
+results=$(mktemp)
+for seed in $(seq 1 "$seeds"); do
+  for pair in receive:link receive:core output:link output:core mailbox:ring mailbox:core; do
+    echo "${pair%:*} ${pair#*:} $seed" >> "$list"
+  done
+done
+
+while read -r block reset seed; do
+  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
+    sleep 0.2
+  done
+  run_one "$block" "$reset" "$seed" >> "$results" &
+done < "$list"
+wait
+
+sort -k2,2 -k3,3 -k5n "$results"
+failed=$(grep -vc '^PASS' "$results")
+total=$(wc -l < "$results")
+rm -f "$list" "$results"
+echo "$((total - failed)) of $total runs passed"
+[ "$failed" -eq 0 ]
--- /dev/null
+++ b/tb/reset_transfer_tests.svh
@@ -0,0 +1,528 @@
+// -----------------------------------------------------------------------------
+// reset_transfer_tests.svh    Domain resets swept over one crossing transfer
+// -----------------------------------------------------------------------------
+
+// -----------------------------------------------------------------------------
+// Run selection and cut times
+// -----------------------------------------------------------------------------
+
+string   transfer_block = "receive";
+string   transfer_reset = "link";
+string   hit_rules      = "none";
+int      transfer_cuts  = 0;
+
+// Pad fall, first edge of the domain after it, pad rise
+realtime cut_fall  = NEVER;
+realtime cut_enter = NEVER;
+realtime cut_rise  = NEVER;
+realtime last_rise = 0.0;
+
+// Counter bounds and drop tallies over the run
+int rx_count_min [3] = '{0, 0, 0};
+int rx_count_max [3] = '{0, 0, 0};
+int lane_losses      = 0;
+
+// -----------------------------------------------------------------------------
+// Quiet pins while a domain is in reset
+// -----------------------------------------------------------------------------
+
+realtime out_quiet_from   = NEVER;
+realtime out_quiet_until  = 0.0;
+realtime ring_quiet_from  = NEVER;
+realtime ring_quiet_until = 0.0;
+
+always @(posedge out_clk)
+  if ($realtime >= out_quiet_from && $realtime <= out_quiet_until && out_valid !== 1'b0)
+    fail($sformatf("out_valid is %b at the out_clk edge at %0t, %0.1f ns after the %s reset pad fell", out_valid,
+                   $realtime, $realtime - cut_fall, transfer_reset));
+
+// The ring monitor samples 70 ns after each edge, so the same point is used
+always @(posedge ring_clk) begin
+  realtime t_edge;
+  t_edge = $realtime;
+  #70.0;
+  if (t_edge >= ring_quiet_from && t_edge < ring_quiet_until && ring_out !== 1'b0)
+    fail($sformatf("ring_out is %b after the ring edge at %0t, inside the ring reset", ring_out, t_edge));
+end
+
+// -----------------------------------------------------------------------------
+// Hit outcomes around one cut
+// -----------------------------------------------------------------------------
+
+// A hit is written four link edges after its first beat is sampled. The core
+// bounds leave 17 ns for the core reset to reach the bridge (assertion on the
+// second edge when an update or BIST holds it) and four link edges for the link
+// half to stop accepting writes.
+function automatic expectation_t transfer_rule(realtime t);
+  realtime edge3 = link_edge_after(cut_rise, 3);
+  realtime edge8 = link_edge_after(cut_rise, 8);
+  case (hit_rules)
+    "link": begin
+      if (t < cut_enter - 300.0)      return MUST_LEAVE;
+      if (t <= cut_enter - 40.0)      return LEAVE_OR_LOST;
+      if (t < edge3 - 1.0)            return LOST;
+      if (t < edge3 + 1.0)            return ANY_OUTCOME;
+      if (t < edge8 - 1.0)            return LEAVE_OR_COUNT;
+      return MUST_LEAVE;
+    end
+    "core": begin
+      if (t < cut_fall - 300.0)       return MUST_LEAVE;
+      if (t < cut_fall + 20.0)        return ANY_OUTCOME;
+      if (t < cut_rise)               return COUNTED;
+      if (t < edge8 - 1.0)            return LEAVE_OR_COUNT;
+      return MUST_LEAVE;
+    end
+    default:                          return MUST_LEAVE;
+  endcase
+endfunction
+
+// Waits for the chip to go quiet, then judges every hit of this cut
+task automatic judge_cut(string label);
+  stop_traffic();
+  wait_quiet(500.0);
+  sb.close_pending($realtime);
+  foreach (sb.finished[i]) begin
+    hit_record    record;
+    expectation_t rule;
+    record = sb.finished[i];
+    rule   = transfer_rule(record.t_sample);
+    if (record.outcome == MISSED && rule.must_out)
+      fail($sformatf("%s: hit lost: %s", label, sb.describe(record, $realtime)));
+    if (record.outcome == SEEN && !rule.may_out)
+      fail($sformatf("%s: hit left although refused or lost: %s, left %0t", label,
+                     sb.describe(record, record.t_out), record.t_out));
+    if (record.outcome == MISSED) begin
+      rx_count_min[record.port] += rule.count_min;
+      rx_count_max[record.port] += rule.count_max;
+      if (rule == LEAVE_OR_LOST)
+        lane_losses++;
+    end
+  end
+  sb.finished.delete();
+endtask
+
+function automatic void clear_cut();
+  cut_fall         = NEVER;
+  cut_enter        = NEVER;
+  cut_rise         = NEVER;
+  out_quiet_from   = NEVER;
+  ring_quiet_from  = NEVER;
+endfunction
+
+// -----------------------------------------------------------------------------
+// Pad pulses
+// -----------------------------------------------------------------------------
+
+// The pad falls 3 ns after a link edge, so the next edge is the first edge
+// in reset, and out_valid must be low at every capture after it.
+task automatic link_cut(realtime t_enter);
+  wait_until(t_enter - LINK_PERIOD + 3.0);
+  cut_fall        = $realtime;
+  cut_enter       = t_enter;
+  out_quiet_from  = t_enter;
+  out_quiet_until = NEVER;
+  link_rst_n      = 1'b0;
+  last_link_reset = $realtime;
+  for (int p = 0; p < 3; p++) begin
+    rx_count_min[p] = 0;
+    rx_count_max[p] = 0;
+  end
+  #(RESET_MIN);
+  out_quiet_until = $realtime;
+  link_rst_n      = 1'b1;
+  cut_rise        = $realtime;
+endtask
+
+// core_rst_n is a synchronous input, driven 1 ns after a core edge. Words
+// already past the output FIFO crossing may still leave, so out_valid is
+// judged from the fourth link edge after the core reset can reach the bridge.
+task automatic core_cut(int edges);
+  repeat (edges) @(posedge core_clk);
+  #1.0;
+  cut_fall       = $realtime;
+  cut_enter      = $realtime;
+  out_quiet_from  = link_edge_after($realtime + 2.0 * core_period, 4);
+  out_quiet_until = NEVER;
+  core_rst_n      = 1'b0;
+  repeat (core_reset_cycles) @(posedge core_clk);
+  #1.0;
+  out_quiet_until = $realtime;
+  core_rst_n      = 1'b1;
+  cut_rise        = $realtime;
+  last_rise       = $realtime;
+  core_was_reset();
+endtask
+
+// The pad falls 70 ns before t_enter, away from the ring monitor's sample
+task automatic ring_cut(realtime t_enter);
+  wait_until(t_enter - 70.0);
+  cut_fall        = $realtime;
+  cut_enter       = t_enter;
+  ring_quiet_from  = t_enter;
+  ring_quiet_until = NEVER;
+  ring_rst_n       = 1'b0;
+  #(RESET_MIN);
+  ring_quiet_until = $realtime;
+  ring_abort_pending();
+  ring_rst_n       = 1'b1;
+  cut_rise         = $realtime;
+endtask
+
+// -----------------------------------------------------------------------------
+// Hit blocks: the receive FIFO and the output FIFO
+// -----------------------------------------------------------------------------
+
+// Port 0 carries the swept hit and the first accesses, and ports 1 and 2 run
+// light random traffic through every cut, so that refused hits are counted.
+task automatic hit_transfer_cut(int step);
+  realtime t_sample;
+  realtime t_write;
+  string   label;
+
+  start_traffic(3'b110, 20);
+  t_sample = link_edge_after($realtime + 400.0, 1);
+  t_write  = t_sample + 4.0 * LINK_PERIOD;
+  fork
+    send_hit_at(0, random_hit(0), t_sample);
+  join_none
+
+  // Link: first edge in reset from two edges before the receive FIFO write to
+  // seven after it, or from the output FIFO write to the out_valid launch.
+  // Core: one core cycle at a time from before the receive FIFO write to
+  // the pick, or over the output FIFO write and its read pointer's return.
+  if (transfer_reset == "link") begin
+    realtime t_enter;
+    if (transfer_block == "receive")
+      t_enter = t_write + real'(step - 2) * LINK_PERIOD;
+    else
+      t_enter = t_sample + real'(step + 11) * LINK_PERIOD;
+    label = $sformatf("%s FIFO, link reset, first edge %0.0f ns after the hit's first beat", transfer_block,
+                      t_enter - t_sample);
+    link_cut(t_enter);
+    send_hit_at(0, random_hit(0), link_edge_after(cut_rise, 2));
+  end
+  else begin
+    realtime t_base;
+    t_base = transfer_block == "receive" ? t_write - 2.0 * core_period : t_write + 7.0 * core_period;
+    wait_until(t_base);
+    core_cut(step + 1);
+    label = $sformatf("%s FIFO, core reset, pad fell %0.1f ns after the hit's first beat", transfer_block,
+                      cut_fall - t_sample);
+    send_hit_at(0, random_hit(0), link_edge_after(cut_rise, 4));
+  end
+
+  // First access after the release, then traffic on every port
+  send_hit_at(0, random_hit(0), link_edge_after(cut_rise, 8));
+  start_traffic(3'b111, 4);
+  #1000.0;
+  judge_cut(label);
+  transfer_cuts++;
+endtask
+
+// -----------------------------------------------------------------------------
+// Mailbox: ring reset over a frame and its response
+// -----------------------------------------------------------------------------
+
+logic [31:0] control_value = 32'h4;
+
+// The start bit is sampled at t_start and the last bit 48 edges later. The
+// frame is complete one edge after that and passed to the core on the next,
+// so a first edge in reset from t_start + 5000 ns on leaves it executed and
+// an earlier one loses it.
+task automatic ring_transfer_cut(int step);
+  ring_request request;
+  ring_request inflight;
+  realtime     t_start;
+  realtime     t_enter;
+  logic [31:0] written;
+  bit          passed;
+
+  start_traffic(3'b111, 8);
+  written  = 32'(control_value[2:0] % 7 + 1);
+  t_start  = ring_edge_after($realtime, 3);
+  inflight = new_request(OP_WRITE, REG_CONTROL, written);
+  fork
+    begin
+      wait_until(t_start - 2.0 * RING_PERIOD + 1.0);
+      ring_issue(inflight);
+    end
+  join_none
+
+  t_enter = t_start + real'(48 + step) * RING_PERIOD;
+  passed  = t_enter >= t_start + 50.0 * RING_PERIOD;
+  ring_cut(t_enter);
+  if (inflight.t_start != t_start)
+    fail($sformatf("bench: frame started at %0t instead of %0t", inflight.t_start, t_start));
+
+  // First access: status 2 is allowed while the mailbox is still in CLEAR
+  ring_command_at(OP_READ, REG_CONTROL, 32'h0, ring_edge_after(cut_rise, 4), request, 16'h0005);
+  if (request.status == STATUS_ABORTED)
+    ring_retry(OP_READ, REG_CONTROL, 32'h0, request);
+  if (passed && request.read_data != written)
+    fail($sformatf("ring reset %0d edges after the last bit: a frame passed to the core was not executed, CONTROL %0h",
+                   step, request.read_data));
+  if (!passed && request.read_data != control_value)
+    fail($sformatf("ring reset %0d edges after the last bit: a cut frame was executed, CONTROL %0h", step,
+                   request.read_data));
+  $display("cut %0d: ring reset %0d edges after the last bit, CONTROL %0h (written %0h, before %0h)", step + 2, step,
+           request.read_data, written, control_value);
+  control_value = request.read_data;
+  sb.model.track_shift = control_value[2:0];
+  judge_cut($sformatf("mailbox, ring reset, first edge %0d edges after the last bit", step));
+  transfer_cuts++;
+endtask
+
+// -----------------------------------------------------------------------------
+// Mailbox: core reset over a command and its response
+// -----------------------------------------------------------------------------
+
+int update_step = 0;
+
+// -----------------------------------------------------------------------------
+// Update outcome
+// -----------------------------------------------------------------------------
+
+// The words of the two segment hits are matched against every version of the
+// channel as they leave. The channel is not a reference channel, so the phase
+// that predict() uses does not move while they are in flight.
+logic [31:0] segment_hit [2];
+bit          segment_watch = 1'b0;
+int          segment_words = 0;
+int          segment_match [2][$];
+
+always @(posedge out_clk)
+  if (segment_watch && out_valid === 1'b1 && out_data[23:14] == 10'(CH_UPDATE) && segment_words < 2) begin
+    foreach (sb.history[CH_UPDATE].items[v])
+      if (sb.model.predict(segment_hit[segment_words], sb.history[CH_UPDATE].items[v].coef,
+                           sb.history[CH_UPDATE].items[v].param) == out_data)
+        segment_match[segment_words].push_back(v);
+    segment_words++;
+  end
+
+// Both segments must show one version: the update's own, or the one before it
+task automatic check_update_outcome(int step, ring_request inflight, bit lost);
+  int    updated = -1;
+  int    shared  = -1;
+  string outcome;
+
+  foreach (sb.history[CH_UPDATE].items[v])
+    if (inflight.versions.size() > 0 && sb.history[CH_UPDATE].items[v] == inflight.versions[0])
+      updated = v;
+  if (updated < 0) begin
+    fail($sformatf("update cut %0d: bench recorded no version for the update", step));
+    return;
+  end
+  if (segment_words != 2) begin
+    fail($sformatf("update cut %0d: %0d words of the updated channel after the release, expected 2", step,
+                   segment_words));
+    return;
+  end
+
+  foreach (segment_match[0][i])
+    foreach (segment_match[1][j])
+      if (segment_match[0][i] == segment_match[1][j] && segment_match[0][i] > shared)
+        shared = segment_match[0][i];
+  outcome = shared == updated ? "both writes" : shared >= 0 ? "no write" : "one write";
+
+  if (shared < 0 || shared > updated)
+    fail($sformatf("update cut %0d: segment 0 shows version %p and segment 1 version %p, the update is version %0d",
+                   step, segment_match[0], segment_match[1], updated));
+  else if (lost && shared == updated)
+    fail($sformatf("update cut %0d: the update was made although the core reset came before the request crossed",
+                   step));
+  else if (inflight.status == STATUS_DONE && shared != updated)
+    fail($sformatf("update cut %0d: status 0 but the segments show version %0d, not %0d", step, shared, updated));
+  $display("cut %0d: update made %s (segments show version %0d, update version %0d)", step, outcome, shared,
+           updated);
+endtask
+
+// The first cuts meet a coefficient update, whose two writes must be made
+// together or not at all. The later cuts meet a read, over the core half's
+// acknowledge and the ring half's response.
+localparam int UPDATE_CUTS = 16;
+
+task automatic core_mailbox_cut(int step);
+  ring_request access;
+  ring_request inflight;
+  realtime     t_first;
+  realtime     t_passed;
+  bit          update;
+  bit          lost;
+  logic [31:0] stage_low [2];
+
+  // Port 2 is kept free for the hits on the updated channel
+  update = step < UPDATE_CUTS;
+  start_traffic(3'b011, 40);
+
+  // First access at the 40th ring edge after the last release. It reads the
+  // stage register that the last update wrote, or writes it for this one.
+  t_first = last_rise > 0.0 ? ring_edge_after(last_rise, 40) : ring_edge_after($realtime, 3);
+  wait_until(t_first - 2.0 * RING_PERIOD + 1.0);
+  if (update) begin
+    update_step++;
+    stage_low[0] = {16'($urandom_range(255)), 16'(update_step * 16'h1000)};
+    stage_low[1] = {16'($urandom_range(255)), 16'(update_step * 16'h1000 + 16'h0800)};
+    access = new_request(OP_WRITE, REG_COEF_STAGE0 + 12'd1, stage_low[0]);
+    ring_issue(access);
+    ring_post(OP_WRITE, REG_COEF_STAGE0 + 12'd3, stage_low[1]);
+    inflight = new_request(OP_COEF_UPDATE, 12'(CH_UPDATE), 32'h0, 16'h0005);
+  end
+  else begin
+    access = new_request(OP_READ, REG_COEF_STAGE0 + 12'd1, 32'h0);
+    ring_issue(access);
+    inflight = new_request(OP_READ, REG_ID, 32'h0, 16'h0005);
+  end
+  if (access.t_start != t_first)
+    fail($sformatf("bench: first access started at %0t instead of %0t", access.t_start, t_first));
+  fork
+    ring_issue(inflight);
+  join_none
+  while (inflight.t_start == 0.0)
+    #(RING_PERIOD);
+
+  // The request toggle flips 50 ring edges after the start bit. The sweep
+  // starts three core cycles before that edge.
+  t_passed = inflight.t_start + 50.0 * RING_PERIOD;
+  wait_until(t_passed - 3.0 * core_period);
+  core_cut(step + 1);
+  lost = cut_fall < t_passed;
+
+  // A command that never reached the core leaves the old words
+  if (lost)
+    foreach (inflight.versions[v])
+      inflight.versions[v].possible = 1'b0;
+
+  // Both segments of the updated channel after the release
+  for (int segment = 0; segment < 2; segment++) begin
+    segment_hit[segment] = make_hit(10'(CH_UPDATE), 13'($urandom), {1'(segment), 8'($urandom)});
+    segment_match[segment].delete();
+  end
+  segment_words = 0;
+  segment_watch = update;
+  fork
+    for (int segment = 0; segment < 2; segment++)
+      send_hit_at(2, segment_hit[segment], link_edge_after(cut_rise, 8 + 4 * segment));
+  join_none
+  wait_until(link_edge_after(cut_rise, 12) + 300.0);
+  judge_cut($sformatf("mailbox, core reset %0d core cycles into the %s", step, update ? "update" : "read"));
+  segment_watch = 1'b0;
+
+  ring_wait(inflight.number);
+  if (update)
+    check_update_outcome(step, inflight, lost);
+  $display("cut %0d: core reset %0.1f ns after the request toggle, %s answered with status %0d", step,
+           cut_fall - t_passed, update ? "update" : "read", inflight.status);
+  if (access.status == STATUS_DONE && !update && access.read_data != 32'h0)
+    fail($sformatf("COEF_STAGE1 reads %08h at the first access after a core reset", access.read_data));
+  if (lost && inflight.status != STATUS_ABORTED)
+    fail($sformatf("core reset %0.1f ns before the request crossed: command answered with status %0d",
+                   t_passed - cut_fall, inflight.status));
+  if (!update && inflight.status == STATUS_DONE && inflight.read_data != ID_VALUE)
+    fail($sformatf("ID read through a core reset returns %08h", inflight.read_data));
+  transfer_cuts++;
+endtask
+
+// -----------------------------------------------------------------------------
+// Run
+// -----------------------------------------------------------------------------
+
+// The pads fall before the first clock edge, so every domain is in reset from
+// its first edge whatever the start state. The simulator clears a flop only on
+// a falling edge of its reset net, and a net that starts low has none, so a
+// flop behind a stopped clock gate can keep its random value through the first
+// pulse (lane_count of 9 with seed 2). The usual start follows with a second
+// pulse, and the RTL's own assertions stay off until three core edges into it.
+task automatic transfer_start();
+  $assertoff;
+  #0.5;
+  core_rst_n = 1'b0;
+  link_rst_n = 1'b0;
+  ring_rst_n = 1'b0;
+  wait_until(RESET_MIN + 5.5);
+  core_rst_n = 1'b1;
+  link_rst_n = 1'b1;
+  ring_rst_n = 1'b1;
+  fork
+    begin
+      wait (core_rst_n === 1'b0);
+      repeat (3) @(posedge core_clk);
+      $asserton;
+    end
+  join_none
+  start_chip();
+endtask
+
+task automatic check_counters();
+  logic [31:0] value;
+
+  for (int p = 0; p < 3; p++) begin
+    int low;
+    int high;
+    low  = rx_count_min[p] > 255 ? 255 : rx_count_min[p];
+    high = rx_count_max[p] > 255 ? 255 : rx_count_max[p];
+    reg_read(REG_RX_DROPPED + 12'(p), value);
+    if (value < low || value > high)
+      fail($sformatf("RX_DROPPED%0d reads %0d, expected %0d to %0d", p, value, low, high));
+  end
+  reg_read(REG_OUT_DROPPED, value);
+  if (transfer_reset == "link" && value > lane_losses)
+    fail($sformatf("OUT_DROPPED reads %0d, more than the %0d hits lost in the lane", value, lane_losses));
+  if (transfer_reset != "link" && value != 0)
+    fail($sformatf("OUT_DROPPED reads %0d after a core or ring reset", value));
+endtask
+
+task automatic test_reset_transfer();
+  int cuts;
+
+  void'($value$plusargs("block=%s", transfer_block));
+  void'($value$plusargs("reset=%s", transfer_reset));
+  if (transfer_block == "mailbox" ? !(transfer_reset inside {"ring", "core"}) :
+      !(transfer_block inside {"receive", "output"} && transfer_reset inside {"link", "core"})) begin
+    fail($sformatf("no transfer test for block %s and reset %s", transfer_block, transfer_reset));
+    return;
+  end
+  hit_rules = transfer_reset == "ring" ? "none" : transfer_reset;
+
+  transfer_start();
+  run_bist(0);
+  foreach (pool[p])
+    pool[p].clear();
+  for (int p = 0; p < 3; p++)
+    identity_pool(p, 4);
+
+  // Sweep length in the asserting domain's cycles
+  case ({transfer_block, "/", transfer_reset})
+    "receive/link": cuts = 10;
+    "receive/core": cuts = 12;
+    "output/link":  cuts = 10;
+    "output/core":  cuts = 14;
+    "mailbox/ring": cuts = 9;
+    default:        cuts = 44;
+  endcase
+
+  for (int step = 0; step < cuts; step++) begin
+    if (transfer_block != "mailbox")
+      hit_transfer_cut(step);
+    else if (transfer_reset == "ring")
+      ring_transfer_cut(step - 2);
+    else
+      core_mailbox_cut(step);
+    clear_cut();
+  end
+
+  // Traffic resumes on every port at line rate
+  start_traffic(3'b111);
+  #4000.0;
+  judge_cut("traffic after the last cut");
+  ring_drain();
+  check_counters();
+  $display("reset_transfer: block %s, reset %s, %0d cuts", transfer_block, transfer_reset, transfer_cuts);
+endtask
+
+initial begin
+  wait (test_go);
+  if (test_name == "reset_transfer") begin
+    test_reset_transfer();
+    test_done = 1'b1;
+  end
+end
