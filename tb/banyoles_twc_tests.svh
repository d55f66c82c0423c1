// -----------------------------------------------------------------------------
// banyoles_twc_tests.svh    Test sequences of the chip testbench
// -----------------------------------------------------------------------------

// -----------------------------------------------------------------------------
// Common tasks
// -----------------------------------------------------------------------------

bit background_updates = 1'b0;

task automatic wait_until(realtime t);
  if (t < $realtime)
    fail($sformatf("bench: step planned for %0t came late", t));
  else
    #(t - $realtime);
endtask

task automatic update_loop(int channels [$]);
  int n = 0;
  while (background_updates) begin
    update_channel(channels[n % channels.size()]);
    n++;
  end
endtask

task automatic expect_counters(int hits, int out_dropped);
  expect_reg(REG_HIT_COUNT, 32'(hits), "HIT_COUNT");
  expect_reg(REG_OUT_DROPPED, 32'(out_dropped), "OUT_DROPPED");
endtask

function automatic int rate_per_kcycle(int words, longint cycles);
  return int'($floor(1000.0 * real'(words) / real'(cycles) + 0.5));
endfunction

// Sends a hit whose first beat is sampled by the link edge at t_edge
task automatic send_hit_at(int port, logic [31:0] hit, realtime t_edge);
  if (t_edge - LINK_PERIOD - 1.0 > $realtime)
    #(t_edge - LINK_PERIOD - 1.0 - $realtime);
  else if (t_edge - LINK_PERIOD <= $realtime)
    fail($sformatf("bench: hit planned for the edge at %0t came late", t_edge));
  send_hit(port, hit);
endtask

// Starts a command frame whose start bit is sampled by the ring edge at t_edge
task automatic ring_command_at(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                               input realtime t_edge, output ring_request request,
                               input bit [15:0] allowed = 16'h0001);
  wait_until(t_edge - 2.0 * RING_PERIOD + 1.0);
  ring_command(opcode, address, data, request, allowed);
  if (request.t_start != t_edge)
    fail($sformatf("bench: frame started at %0t instead of %0t", request.t_start, t_edge));
endtask

// Retries a command that a mailbox still in CLEAR answered with status 2
task automatic ring_retry(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                          output ring_request request);
  int tries = 0;
  do begin
    ring_command(opcode, address, data, request, 16'h0005);
    tries++;
  end while (request.status == STATUS_ABORTED && tries < 4);
  if (request.status != STATUS_DONE)
    fail($sformatf("command %0h at %03h still aborted after %0d tries", opcode, address, tries));
endtask

// -----------------------------------------------------------------------------
// full_load: three ports at line rate with updates at the ring's full rate
// -----------------------------------------------------------------------------

task automatic test_full_load();
  int      targets [$];
  longint  cycles_begin;
  int      seen_begin;
  int      figure;

  start_chip();
  run_bist(0);
  load_plan(basic_plan);
  basic_pools();
  foreach (basic_plan[i])
    targets.push_back(basic_plan[i].channel);

  $display("FIGURE full_load_start_ns %0d", int'($realtime));
  start_traffic(3'b111);
  background_updates = 1'b1;
  fork
    update_loop(targets);
  join_none

  #5000.0;
  cycles_begin = core_cycles;
  seen_begin   = sb.seen_total;
  #50000.0;
  figure = rate_per_kcycle(sb.seen_total - seen_begin, core_cycles - cycles_begin);
  $display("FIGURE full_load_end_ns %0d", int'($realtime));

  background_updates = 1'b0;
  ring_drain();
  settle();
  expect_counters(sb.seen_total, 0);
  if (figure < 645)
    fail($sformatf("full load leaves %0d hits per 1,000 core cycles, below the offered 652", figure));
  $display("FIGURE hits_per_kcycle %0d", figure);
endtask

// -----------------------------------------------------------------------------
// idle: loaded and quiet
// -----------------------------------------------------------------------------

task automatic test_idle();
  start_chip();
  run_bist(0);
  load_plan(basic_plan);

  $display("FIGURE idle_start_ns %0d", int'($realtime));
  #20000.0;
  $display("FIGURE idle_end_ns %0d", int'($realtime));

  if (words_seen != 0)
    fail("words left an idle chip");
  settle();
  for (int p = 0; p < 3; p++)
    expect_reg(REG_RX_MALFORMED + 12'(p), 32'h0, $sformatf("RX_MALFORMED%0d", p));
  expect_counters(0, 0);
  expect_reg(REG_STATUS, 32'h0000_0002, "STATUS");
endtask

// -----------------------------------------------------------------------------
// one_port: port 0 at line rate over every bank
// -----------------------------------------------------------------------------

task automatic test_one_port();
  longint cycles_begin;
  int     seen_begin;

  start_chip();
  run_bist(0);
  load_plan(basic_plan);
  basic_pools();

  $display("FIGURE one_port_start_ns %0d", int'($realtime));
  start_traffic(3'b001);
  #2000.0;
  cycles_begin = core_cycles;
  seen_begin   = sb.seen_total;
  #30000.0;
  $display("FIGURE one_port_end_ns %0d", int'($realtime));
  $display("one port leaves %0d hits per 1,000 core cycles",
           rate_per_kcycle(sb.seen_total - seen_begin, core_cycles - cycles_begin));
  settle(3'b111);
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// latency: isolated hits, pin to pin
// -----------------------------------------------------------------------------

task automatic test_latency();
  start_chip();
  run_bist(0);
  load_plan(basic_plan);
  basic_pools();

  latency_on = 1'b1;
  for (int i = 0; i < 60; i++) begin
    int port;
    port = i % 3;
    send_hit(port, random_hit(port));
    #(400.0 + real'($urandom_range(37)));
  end
  settle();
  latency_on = 1'b0;
  if (sb.seen_total != 60)
    fail($sformatf("%0d of 60 isolated hits left", sb.seen_total));
  $display("latency %0.1f to %0.1f link cycles to the launching edge, %0.2f to %0.2f to the out_clk capture edge",
           latency_min, latency_max, capture_min, capture_max);
  $display("FIGURE latency_max_link_cycles %0d", int'(latency_max));
endtask

// -----------------------------------------------------------------------------
// updates: coefficient and parameter writes against hits (DR-05)
// -----------------------------------------------------------------------------

// A reference hit and a hit of its group, one behind the other on one port
// or side by side on two ports, timed against a bank lock.
task automatic reference_pair(int port_ref, int channel_ref, int port_member, int channel_member,
                              realtime t_edge, int stagger);
  logic [31:0] first  = make_hit(10'(channel_ref), 13'($urandom_range(31) * 256 + $urandom_range(6)) - 13'd3,
                                 9'($urandom));
  logic [31:0] second = make_hit(10'(channel_member), 13'($urandom), 9'($urandom));
  if (port_ref == port_member) begin
    send_hit_at(port_ref, first, t_edge);
    send_hit(port_member, second);
  end
  else
    fork
      send_hit_at(port_ref, first, t_edge);
      send_hit_at(port_member, second, t_edge + real'(stagger) * LINK_PERIOD);
    join
endtask

task automatic test_updates();
  logic [31:0] param;
  int          lockers [3] = '{CH_PLAIN, CH_UPDATE, CH_GROUP_B0};
  int          groups [3]  = '{0, 5, 9};

  start_chip();
  run_bist(0);
  reg_write(REG_CONTROL, 32'h2);
  expect_reg(REG_CONTROL, 32'h2, "CONTROL");
  load_plan(basic_plan);
  load_plan(extra_plan);

  // Back to back on one port and across ports, no lock
  for (int i = 0; i < 24; i++) begin
    realtime t_edge;
    t_edge = link_edge_after($realtime, 6);
    case (i % 3)
      0: reference_pair(0, CH_REF_A, 0, CH_GROUP_A0, t_edge, 0);
      1: reference_pair(0, CH_REF_A, 1, CH_GROUP_A1, t_edge, i % 8 - 4);
      2: reference_pair(1, CH_REF_B, 0, CH_GROUP_B0, t_edge, i % 5 - 2);
    endcase
    #(real'($urandom_range(60)));
  end
  wait_quiet(1000.0);

  // The same pairs around the lock of a write to a channel in the bank of
  // one of them. The lock follows the end of the frame by a few core cycles,
  // and the pick follows the first beat by about 70 ns, so the pair is swept
  // over that range.
  for (int i = 0; i < 12; i++) begin
    int      locker;
    realtime t_end;
    realtime t_edge;
    locker = lockers[i % 3];
    @(posedge ring_clk);
    t_end = $realtime + 50.0 * RING_PERIOD;
    if (i % 2 == 0) begin
      param = sb.latest(locker).param;
      param[31:16] = param[31:16] + 16'h0100;
      fork
        param_write(locker, param);
      join_none
    end
    else
      fork
        coef_update(locker);
      join_none
    t_edge = link_edge_after(t_end - 60.0 + real'(i) * 19.0, 1);
    case (i % 3)
      0: reference_pair(0, CH_REF_A, 0, CH_GROUP_A0, t_edge, 0);
      1: reference_pair(0, CH_REF_A, 1, CH_GROUP_A1, t_edge, 0);
      2: reference_pair(0, CH_REF_A, 0, CH_GROUP_A0, t_edge - 2.0 * LINK_PERIOD, 0);
    endcase
    fork
      send_hit(sb.port_of[locker], make_hit(10'(locker), 13'($urandom), 9'($urandom)));
    join_none
    ring_drain();
  end
  wait_quiet(1000.0);

  // Updates of the reference channel and its group under traffic, and a
  // group change that moves a channel to the other tracker
  foreach (pool[p])
    pool[p].clear();
  pool[0].items = '{CH_REF_A, CH_GROUP_A0, CH_GROUP_B0};
  pool[1].items = '{CH_GROUP_A1, CH_REF_B};
  pool[2].items = '{CH_GROUP_A2, CH_PLAIN, CH_UPDATE};
  start_traffic(3'b111, 2);
  update_channel(CH_REF_A);
  param = sb.latest(CH_REF_A).param;
  param_write(CH_REF_A, {param[31:16] - 16'h0300, param[15:0]});
  update_channel(CH_GROUP_A1);
  param = sb.latest(CH_GROUP_A2).param;
  param_write(CH_GROUP_A2, {param[31:5], 4'd9, 1'b0});
  update_channel(CH_REF_B);
  update_channel(CH_UPDATE);
  ring_drain();
  #3000.0;
  settle();

  foreach (groups[i])
    expect_reg(REG_PHASE0 + 12'(groups[i]), sb.model.phase_register(groups[i]), $sformatf("PHASE%0d", groups[i]));
  $display("tracked phases: group 5 %0d, group 9 %0d", sb.model.phase[5], sb.model.phase[9]);
  if (sb.model.phase[5] == 0 || sb.model.phase[9] == 0)
    fail("bench: the reference hits left a tracked phase at zero");
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// bist: BIST entered and left under traffic with a held update (DR-03)
// -----------------------------------------------------------------------------

// After BIST every port holds RX_DEPTH + 1 hits and keeps sending at line
// rate, so the backlog shrinks by a quarter hit per link cycle. At depth 8 it
// lasts about 100 link cycles, past the end of the window, and the output
// must send a word in every link cycle of it.
bit drain_measured = 1'b0;

task automatic measure_drain();
  int      seen;
  int      words;
  realtime t_resume;

  seen = words_seen;
  wait (words_seen != seen);
  t_resume = $realtime;
  #(10.0 * LINK_PERIOD);
  seen = words_seen;
  #(70.0 * LINK_PERIOD);
  words = words_seen - seen;
  $display("after BIST at %0t: %0d words in 70 link cycles", t_resume, words);
  if (words < 68)
    fail($sformatf("the backlog after BIST leaves %0d words in 70 link cycles, below the output rate", words));
  drain_measured = 1'b1;
endtask

task automatic test_bist();
  window       overflow;
  ring_request request;
  ring_request update;
  logic [63:0] coef [2];

  start_chip();
  run_bist(1);

  // Zeroed banks give the identity correction
  basic_pools();
  for (int i = 0; i < 12; i++)
    send_hit(i % 3, random_hit(i % 3));
  wait_quiet(1000.0);

  load_plan(basic_plan);
  expect_reg(REG_STATUS, 32'h0000_0002, "STATUS after loading");
  start_traffic(3'b111);
  #3000.0;

  // Hits that meet BIST wait and would overflow at line rate. A slower
  // stream keeps RX_DROPPED below saturation.
  overflow = new(WINDOW_OVERFLOW, $realtime);
  sb.add_window(overflow);
  traffic_gap = '{60, 60, 60};
  bist_start();
  ring_command(OP_READ, REG_STATUS, 32'h0, request);
  if (!request.read_data[STATUS_BIST_RUNNING] || request.read_data[STATUS_BIST_DONE])
    fail($sformatf("STATUS during BIST is %08h", request.read_data));
  if (request.t_response - request.t_end > 1000.0)
    fail("a register read waited for BIST");

  // A coefficient update is held until BIST has ended. The ports go to line
  // rate before the march can end, so the full receive FIFOs drain while
  // every port keeps sending.
  fork
    begin
      wait_until(bist_started + 4608.0 * core_period - 2000.0);
      traffic_gap = '{0, 0, 0};
      measure_drain();
    end
  join_none
  coef_step[CH_GROUP_A1]++;
  coef_variant(coef_step[CH_GROUP_A1], coef);
  stage_coefficients(coef);
  update = new_request(OP_COEF_UPDATE, 12'(CH_GROUP_A1), 32'h0);
  ring_issue(update);
  ring_wait(update.number);
  if (update.t_response - bist_started < 4608.0 * core_period)
    fail($sformatf("update answered %0.0f ns after BIST started, before the march can end",
                   update.t_response - bist_started));
  bist_ended(update.t_response);
  overflow.t_rise = update.t_response + 1000.0;
  #10000.0;
  wait (drain_measured);
  settle();

  expect_reg(REG_STATUS, 32'h0000_0002, "STATUS after BIST and update");
  expect_reg(REG_BIST_RESULT0, 32'h0, "BIST_RESULT0");
  expect_reg(REG_BIST_RESULT0 + 12'd7, 32'h0, "BIST_RESULT7");
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// errors: overflow, malformed frames, counters and command errors
// -----------------------------------------------------------------------------

task automatic check_prefix(int port, output int kept);
  bit gap = 1'b0;
  kept = 0;
  foreach (sb.finished[i])
    if (sb.finished[i].port == port) begin
      if (sb.finished[i].outcome == SEEN) begin
        kept++;
        if (gap)
          fail($sformatf("port %0d kept a hit after dropping one while nothing was picked", port));
      end
      else
        gap = 1'b1;
    end
endtask

task automatic test_errors();
  window       overflow;
  ring_request request;
  logic [31:0] status;
  int          kept;
  int          channel = 10'h155;
  logic [11:0] unmapped [8] = '{12'h008, 12'h00F, 12'h013, 12'h017, 12'h01A, 12'h01F, 12'h038, 12'hFFF};
  logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_RX_MALFORMED, REG_RX_DROPPED + 12'd2, REG_OUT_DROPPED,
                                 REG_HIT_COUNT, REG_PHASE0 + 12'd3, REG_BIST_RESULT0 + 12'd6, 12'h009};

  start_chip();

  // Overflow during the first BIST: 300 hits saturate port 0, 40 overflow port 2
  basic_pools();
  bist_start();
  overflow = new(WINDOW_OVERFLOW, $realtime);
  sb.add_window(overflow);
  fork
    repeat (300) send_hit(0, random_hit(0));
    repeat (40) send_hit(2, random_hit(2));
  join
  bist_wait(status);
  overflow.t_rise = $realtime;
  if (status !== 32'h0000_000A)
    fail($sformatf("STATUS after BIST is %08h, expected 0000000a", status));
  wait_quiet(1000.0);
  sb.close_pending($realtime);
  check_prefix(2, kept);
  // RX_DEPTH entries plus the head register
  if (!(kept inside {9, 17, 33}))
    fail($sformatf("port 2 kept %0d of 40 hits during BIST; a stalled port holds 9, 17 or 33", kept));
  $display("receive FIFO depth seen: %0d", kept);
  settle(3'b101);

  // Command errors have no effect, and the identity bit survives them
  expect_error(4'h0, REG_CONTROL, 32'h7);
  expect_error(4'h5, REG_CONTROL, 32'h7);
  expect_error(4'hF, 12'h000, 32'h0);
  foreach (unmapped[i])
    expect_error(OP_READ, unmapped[i], 32'h0);
  foreach (read_only[i])
    expect_error(OP_WRITE, read_only[i], 32'h5);
  expect_error(OP_COEF_UPDATE, 12'h400 | 12'(channel), 32'h0);
  expect_error(OP_PARAM_WRITE, 12'h800 | 12'(channel), 32'h1234_5678);
  expect_error(OP_PARAM_WRITE, 12'hC00 | 12'(channel), 32'h1234_5678);
  expect_reg(REG_BIST_START, 32'h0, "BIST_START");
  expect_reg(REG_ID, ID_VALUE, "ID");
  expect_reg(REG_STATUS, 32'h0000_000A, "STATUS after refused commands");
  expect_reg(REG_CONTROL, 32'h4, "CONTROL after refused writes");
  reg_write(REG_CONTROL, 32'hFFFF_FFF5);
  expect_reg(REG_CONTROL, 32'h5, "CONTROL");
  for (int s = 0; s < 4; s++) begin
    logic [31:0] pattern;
    pattern = 32'hA5C3_0F00 ^ (32'h1111_1111 << s);
    reg_write(REG_COEF_STAGE0 + 12'(s), pattern);
    expect_reg(REG_COEF_STAGE0 + 12'(s), pattern, $sformatf("COEF_STAGE%0d", s));
  end

  // The refused memory commands left the channel zero
  pool[sb.port_of[channel]].push(channel);
  for (int i = 0; i < 6; i++)
    send_hit(sb.port_of[channel], make_hit(10'(channel), 13'($urandom), 9'($urandom)));

  // Malformed frames end on beats 2, 3 and 4, between good hits
  load_plan(basic_plan);
  basic_pools();
  fork
    for (int i = 0; i < 5; i++)
      for (int beats = 1; beats <= 3; beats++) begin
        send_malformed(0, random_hit(0), beats);
        send_hit(0, random_hit(0));
        idle_beats(0, $urandom_range(3));
      end
    for (int i = 0; i < 3; i++)
      for (int beats = 3; beats >= 1; beats--) begin
        send_malformed(1, random_hit(1), beats);
        send_hit(1, random_hit(1));
      end
  join
  wait_quiet(1000.0);
  expect_reg(REG_RX_MALFORMED, 32'd15, "RX_MALFORMED0");
  expect_reg(REG_RX_MALFORMED + 12'd1, 32'd9, "RX_MALFORMED1");

  // Counter reads while it counts, then saturated
  fork
    for (int i = 0; i < 300; i++) begin
      send_malformed(2, random_hit(2), 1);
      send_hit(2, random_hit(2));
    end
    for (int i = 0; i < 3; i++) begin
      ring_command(OP_READ, REG_RX_MALFORMED + 12'd2, 32'h0, request);
      if (request.read_data < malformed_before(2, request.t_end - 50.0) ||
          request.read_data > malformed_before(2, request.t_response))
        fail($sformatf("RX_MALFORMED2 reads %0d, held %0d to %0d while the command was served",
                       request.read_data, malformed_before(2, request.t_end - 50.0),
                       malformed_before(2, request.t_response)));
    end
  join
  wait_quiet(1000.0);
  expect_reg(REG_RX_MALFORMED + 12'd2, 32'd255, "RX_MALFORMED2 saturated");
  expect_reg(REG_RX_MALFORMED, 32'd15, "RX_MALFORMED0");
  settle();
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// resets: each reset alone under traffic, swept, together, and first accesses
// -----------------------------------------------------------------------------

task automatic reset_pools();
  foreach (pool[p])
    pool[p].clear();
  pool[1].push(CH_GROUP_A1);
  pool[2].push(CH_GROUP_A2);
  pool[2].push(CH_PLAIN);
  for (int p = 0; p < 3; p++)
    identity_pool(p, 4);
endtask

// A ring reset with core_clk held low. Only the ring clock must run, so the
// core half of the mailbox never sees the ring half's reset request, and finds
// the ring half already waiting in STOP when the clock returns.
task automatic core_clock_held_ring_reset();
  ring_request request;
  realtime     t_rise;

  reg_write(REG_CONTROL, 32'h5);

  @(posedge core_clk);
  core_clock_on = 1'b0;
  ring_reset();
  t_rise = $realtime;
  wait_until(ring_edge_after(t_rise, 6));
  core_clock_on = 1'b1;

  // A ring reset alone leaves the core registers as they were
  ring_command_at(OP_READ, REG_CONTROL, 32'h0, ring_edge_after($realtime, 4), request, 16'h0005);
  if (request.status == STATUS_ABORTED)
    ring_retry(OP_READ, REG_CONTROL, 32'h0, request);
  if (request.read_data != 32'h5)
    fail($sformatf("CONTROL reads %08h after a ring reset with the core clock held, expected 00000005",
                   request.read_data));
  expect_reg(REG_ID, ID_VALUE, "ID after a ring reset with the core clock held");
endtask

// Every port gets the same beats, and the last malformed frame ends on the
// beat that link_rx samples just after link_rst_n falls. Its count lands on
// the edge at which the link domain enters reset, so a read while the core
// half of the receive FIFO is out of RUN may show it or not. The ports count
// and cross alike on one reset, so RX_MALFORMED0 to 2 must read the same.
task automatic malformed_into_link_reset(port_item_t items [$]);
  ring_request reads [3];
  window       item;
  realtime     t_frame;
  realtime     t_enter;
  realtime     t_first;
  int          beats = 0;
  int          last_read = ring_queued + 3;

  foreach (items[i])
    beats += items[i].kind == BEATS_HIT ? 4 : items[i].count;
  t_frame = ring_edge_after($realtime, 3);
  t_enter = link_edge_after(t_frame + 45.0 * RING_PERIOD, 1);
  t_first = t_enter - real'(beats) * LINK_PERIOD;

  fork
    // Reads, the first in flight before the fall
    begin
      wait_until(t_frame - 2.0 * RING_PERIOD + 1.0);
      for (int p = 0; p < 3; p++) begin
        reads[p] = new_request(OP_READ, REG_RX_MALFORMED + 12'(p), 32'h0);
        ring_issue(reads[p]);
      end
    end

    // Beats, then two idle beats into the reset
    begin
      wait_until(t_first - LINK_PERIOD - 1.0);
      for (int p = 0; p < 3; p++) begin
        foreach (items[i]) begin
          port_item_t beat_item;
          beat_item = items[i];
          if (beat_item.kind == BEATS_HIT)
            beat_item.hit = random_hit(p);
          port_queue[p].push(beat_item);
          port_queued[p]++;
        end
        port_queue[p].push('{BEATS_IDLE, 32'h0, 2});
        port_queued[p]++;
      end
      for (int p = 0; p < 3; p++)
        port_wait(p, port_queued[p]);
    end

    // The domain enters reset on the second link edge after the fall. The
    // reset is held until the last read has been executed, because the
    // held counts are cleared when it ends.
    begin
      wait_until(t_enter - 1.5 * LINK_PERIOD);
      item = new(WINDOW_LINK, $realtime);
      sb.add_window(item);
      link_rst_n = 1'b0;
      last_link_reset = $realtime;
      wait (ring_started >= last_read);
      link_rst_n = 1'b1;
      item.t_rise  = $realtime;
      item.t_edge3 = link_edge_after($realtime, 3);
      item.t_edge8 = link_edge_after($realtime, 8);
    end
  join
  ring_wait(last_read);

  if (reads[1].read_data != reads[0].read_data || reads[2].read_data != reads[0].read_data)
    fail($sformatf("RX_MALFORMED0 to 2 read %0d, %0d and %0d during a link reset after the same beats on every port",
                   reads[0].read_data, reads[1].read_data, reads[2].read_data));
endtask

task automatic test_resets();
  realtime     t_rise;
  realtime     t_edge;
  ring_request request;
  ring_request inflight;
  int          seen_begin;
  longint      cycles_begin;
  logic [31:0] value;
  int          rate;

  start_chip();
  run_bist(0);
  load_plan(basic_plan);
  reset_pools();

  // Link reset swept over the phases of a hit crossing the chip. Port 0 then
  // sends a hit that link_rx must ignore and one at the first edge that must
  // be accepted.
  start_traffic(3'b110);
  for (int i = 0; i < 8; i++) begin
    #(1200.0 + real'(i) * 29.3);
    link_reset();
    t_rise = $realtime;
    send_hit_at(0, random_hit(0), link_edge_after(t_rise, 2 + (i % 3)));
    send_hit_at(0, random_hit(0), link_edge_after(t_rise, 8));
  end
  #1500.0;
  settle();
  reg_read(REG_OUT_DROPPED, value);
  if (value == 0 || value > out_dropped_bound)
    fail($sformatf("OUT_DROPPED reads %0d after link resets under load, expected 1 to %0d", value,
                   out_dropped_bound));

  // Credit is whole again: line rate on every port without loss
  start_traffic(3'b111);
  #2000.0;
  seen_begin   = sb.seen_total;
  cycles_begin = core_cycles;
  #6000.0;
  rate = rate_per_kcycle(sb.seen_total - seen_begin, core_cycles - cycles_begin);
  if (rate < 645)
    fail($sformatf("after link resets the chip leaves %0d hits per 1,000 core cycles", rate));
  settle();

  // Core reset swept against a command frame and the hits; three of the
  // commands are coefficient updates, whose old or new words must then
  // appear whole.
  for (int i = 0; i < 6; i++) begin
    realtime offsets [6] = '{-450.0, -150.0, 30.0, 60.0, 140.0, 260.0};
    logic [11:0] address;
    address = i < 3 ? REG_HIT_COUNT : 12'(CH_GROUP_A1);
    start_traffic(3'b110);
    if (i >= 3) begin
      logic [63:0] coef [2];
      coef_step[CH_GROUP_A1]++;
      coef_variant(coef_step[CH_GROUP_A1], coef);
      stage_coefficients(coef);
    end
    reg_write(REG_CONTROL, 32'h6);
    if (i < 3)
      reg_write(REG_COEF_STAGE0, 32'h1357_9BDF);
    @(posedge ring_clk);
    t_edge = $realtime + 2.0 * RING_PERIOD;
    inflight = new_request(i < 3 ? OP_READ : OP_COEF_UPDATE, address, 32'h0, 16'h0005);
    fork
      ring_issue(inflight);
    join_none
    #(t_edge + 48.0 * RING_PERIOD + offsets[i] - $realtime);
    core_reset(t_rise);
    send_hit_at(0, random_hit(0), link_edge_after(t_rise, 3 + i % 2));
    send_hit_at(0, random_hit(0), link_edge_after(t_rise, 8));
    ring_wait(inflight.number);
    if (offsets[i] < 0.0 && inflight.status != STATUS_ABORTED)
      fail($sformatf("a command that arrived during a core reset was answered with status %0d", inflight.status));
    ring_command_at(OP_READ, REG_CONTROL, 32'h0, ring_edge_after(t_rise, 40), request);
    if (request.read_data != 32'h4)
      fail($sformatf("CONTROL reads %08h after a core reset", request.read_data));
    expect_reg(REG_COEF_STAGE0, 32'h0, "COEF_STAGE0 after a core reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a core reset");
    expect_reg(REG_PHASE0 + 12'd5, 32'h0, "PHASE5 after a core reset");
    if (i >= 3)
      update_channel(CH_GROUP_A1);
  end
  #1000.0;
  settle();
  reg_read(REG_HIT_COUNT, value);
  if (value > sb.seen_total)
    fail($sformatf("HIT_COUNT reads %0d, more than the %0d hits since", value, sb.seen_total));

  // Core reset of a quiet chip. Three hits after a first reset move the
  // output FIFO pointers, and the second reset then meets an idle lane, so
  // the transmit half must take the cleared write pointer with no hit to
  // wake its synchronizer.
  core_reset(t_rise);
  #2000.0;
  for (int p = 0; p < 3; p++)
    send_hit(p, random_hit(p));
  wait_quiet(1000.0);
  seen_begin = words_seen;
  core_reset(t_rise);
  #2000.0;
  if (words_seen != seen_begin)
    fail($sformatf("%0d words left after a core reset of a quiet chip", words_seen - seen_begin));
  send_hit(0, random_hit(0));
  wait_first_command(t_rise);
  settle();

  // Ring reset swept over a command frame and its response
  for (int i = 0; i < 6; i++) begin
    int          bits [6] = '{20, 45, 48, 50, 53, 62};
    logic [31:0] previous;
    logic [31:0] written;
    realtime     t_assert;
    written = 32'(5 + i % 3);
    reg_read(REG_CONTROL, previous);
    @(posedge ring_clk);
    t_edge = $realtime + 2.0 * RING_PERIOD;
    inflight = new_request(OP_WRITE, REG_CONTROL, written);
    fork
      ring_issue(inflight);
    join_none
    #(t_edge + real'(bits[i]) * RING_PERIOD + 30.0 - $realtime);
    t_assert = $realtime;
    ring_reset();
    t_rise = $realtime;
    ring_command_at(OP_READ, REG_CONTROL, 32'h0, ring_edge_after(t_rise, 4), request, 16'h0005);
    if (request.status == STATUS_ABORTED)
      ring_retry(OP_READ, REG_CONTROL, 32'h0, request);
    value = request.read_data;
    if (t_assert < t_edge + 46.0 * RING_PERIOD && value != previous)
      fail($sformatf("a frame cut by a ring reset at bit %0d was executed", bits[i]));
    if (inflight.t_response > 0.0 && t_assert > inflight.t_response + RING_PERIOD && value != written)
      fail("a command whose response had started was not executed");
    if (value != previous && value != written)
      fail($sformatf("CONTROL reads %08h after a ring reset", value));
    sb.model.track_shift = value[2:0];
  end

  // Ring reset inside a response of ones, early, midway and late. The next
  // command must get a whole and correct response, and ring_out must stay
  // low until then. The monitor sees a start bit 70 ns after its edge, and
  // the reset falls 30 ns after an edge, away from the monitor's sample.
  reg_write(REG_COEF_STAGE0, 32'hFFFF_FFFF);
  reg_write(REG_COEF_STAGE0 + 12'd1, 32'h5AC3_0FF1);
  for (int i = 0; i < 3; i++) begin
    int cut [3] = '{1, 12, 27};
    int started;
    started  = ring_started;
    inflight = new_request(OP_READ, REG_COEF_STAGE0, 32'h0);
    fork
      ring_issue(inflight);
    join_none
    wait (ring_started > started);
    #(real'(cut[i]) * RING_PERIOD - 40.0);
    ring_reset();
    t_rise = $realtime;
    ring_command_at(OP_READ, REG_COEF_STAGE0 + 12'd1, 32'h0, ring_edge_after(t_rise, 4), request, 16'h0005);
    if (request.status == STATUS_ABORTED)
      ring_retry(OP_READ, REG_COEF_STAGE0 + 12'd1, 32'h0, request);
    if (request.read_data != 32'h5AC3_0FF1)
      fail($sformatf("COEF_STAGE1 reads %08h after a ring reset in bit %0d of a response, expected 5ac30ff1",
                     request.read_data, cut[i] + 1));
  end

  // All three resets together under traffic, with a command in flight
  start_traffic(3'b111);
  #2000.0;
  inflight = new_request(OP_READ, REG_STATUS, 32'h0, 16'h0005);
  fork
    ring_issue(inflight);
  join_none
  #3000.0;
  begin
    window link_item;
    window core_item;
    @(posedge core_clk);
    #1.0;
    link_item = new(WINDOW_LINK, $realtime);
    core_item = new(WINDOW_CORE, $realtime);
    sb.add_window(link_item);
    sb.add_window(core_item);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    last_link_reset = $realtime;
    repeat (core_reset_cycles) @(posedge core_clk);
    #1.0;
    ring_abort_pending();
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    t_rise = $realtime;
    link_item.t_rise  = t_rise;
    link_item.t_edge3 = link_edge_after(t_rise, 3);
    link_item.t_edge8 = link_edge_after(t_rise, 8);
    core_item.t_rise  = t_rise;
    core_item.t_edge8 = link_edge_after(t_rise, 8);
    core_was_reset();
  end
  ring_command_at(OP_READ, REG_CONTROL, 32'h0, ring_edge_after(t_rise, 40), request);
  if (request.read_data != 32'h4)
    fail($sformatf("CONTROL reads %08h after all resets", request.read_data));
  #2000.0;
  settle();
  expect_reg(REG_OUT_DROPPED, 32'h0, "OUT_DROPPED after all resets");
  for (int p = 0; p < 3; p++)
    expect_reg(REG_RX_MALFORMED + 12'(p), 32'h0, $sformatf("RX_MALFORMED%0d after all resets", p));

  // Malformed frames into a link reset. A plain link reset first clears the
  // counters, which the traffic above may have left different by port. The two
  // patterns leave an even and an odd number of counts before the last one,
  // which the counter toggle carries in different ways.
  link_reset();
  malformed_into_link_reset('{'{BEATS_MALFORMED, 32'h0, 1}, '{BEATS_MALFORMED, 32'h0, 2},
                              '{BEATS_MALFORMED, 32'h0, 3}, '{BEATS_MALFORMED, 32'h0, 1}});
  malformed_into_link_reset('{'{BEATS_MALFORMED, 32'h0, 1}, '{BEATS_HIT, 32'h0, 0}, '{BEATS_IDLE, 32'h0, 3},
                              '{BEATS_MALFORMED, 32'h0, 3}, '{BEATS_MALFORMED, 32'h0, 1}});
  settle(3'b000);

  core_clock_held_ring_reset();
endtask

// -----------------------------------------------------------------------------
// random: mixed traffic, gaps and writes from a seed
// -----------------------------------------------------------------------------

task automatic test_random();
  int channels [$];

  start_chip();
  run_bist(0);
  reg_write(REG_CONTROL, 32'($urandom_range(7)));
  load_plan(basic_plan);
  load_plan(extra_plan);
  foreach (pool[p])
    pool[p].clear();
  foreach (basic_plan[i]) begin
    pool[sb.port_of[basic_plan[i].channel]].push(basic_plan[i].channel);
    pool[sb.port_of[extra_plan[i].channel]].push(extra_plan[i].channel);
    channels.push_back(basic_plan[i].channel);
    channels.push_back(extra_plan[i].channel);
  end
  for (int p = 0; p < 3; p++)
    identity_pool(p, 3);

  for (int phase = 0; phase < 4; phase++) begin
    for (int p = 0; p < 3; p++) begin
      traffic_gap[p] = $urandom_range(3) == 0 ? $urandom_range(12) : 0;
      traffic_on[p]  = $urandom_range(4) != 0;
    end
    repeat (2) begin
      int channel;
      channel = channels[$urandom_range(channels.size() - 1)];
      if ($urandom_range(1)) begin
        update_channel(channel);
      end
      else begin
        logic [31:0] param;
        param = sb.latest(channel).param;
        param[31:16] = param[31:16] + 16'h0200;
        param[15:5]  = 11'($urandom);
        param_write(channel, param);
      end
    end
    ring_drain();
  end
  settle();
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// banks: every address bit of every bank, and all sixteen phase groups
// -----------------------------------------------------------------------------

// Each bank gets a base row and the eight rows that differ from it in one
// bit. All 36 channels get their own parameter word, and only the base rows
// get coefficients, so a stuck address bit joins a written word with one
// that BIST left at zero.
localparam logic [7:0] BASE_ROW [4] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3};

function automatic int row_channel(int bank, int flip);
  logic [7:0] row = BASE_ROW[bank];
  if (flip >= 0)
    row[flip] = ~row[flip];
  return int'({row, 2'(bank)});
endfunction

task automatic both_segments(int port);
  foreach (pool[port].items[i])
    for (int segment = 0; segment < 2; segment++)
      send_hit(port, make_hit(10'(pool[port].items[i]), 13'($urandom), {1'(segment), 8'($urandom)}));
endtask

task automatic test_banks();
  int          channels [$];
  logic [63:0] coef [2];
  int          n;

  start_chip();
  run_bist(0);
  reg_write(REG_CONTROL, 32'h3);

  // Parameters: groups 0 to 15 as reference channels, then as members
  n = 0;
  for (int bank = 0; bank < 4; bank++)
    for (int flip = -1; flip < 8; flip++) begin
      int          channel;
      logic [10:0] gain;
      channel = row_channel(bank, flip);
      gain    = 11'(40 + 23 * n);
      if (n % 2 == 1)
        gain = -gain;
      param_write(channel, make_param(16'(n * 16'h0457 + 16'h0123), gain, 4'(n % 16), n < 16));
      channels.push_back(channel);
      n++;
    end

  coef_variant(3, coef);
  stage_coefficients(coef);
  for (int bank = 0; bank < 4; bank++)
    coef_update(row_channel(bank, -1));
  ring_drain();

  // One hit of each segment on every channel, then random hits
  foreach (pool[p])
    pool[p].clear();
  foreach (channels[i])
    pool[sb.port_of[channels[i]]].push(channels[i]);
  fork
    both_segments(0);
    both_segments(1);
    both_segments(2);
  join
  start_traffic(3'b111, 4);
  #12000.0;
  settle();

  for (int g = 0; g < 16; g++) begin
    expect_reg(REG_PHASE0 + 12'(g), sb.model.phase_register(g), $sformatf("PHASE%0d", g));
    if (sb.model.phase[g] == 0)
      fail($sformatf("bench: group %0d kept a phase of zero", g));
  end
  expect_counters(sb.seen_total, 0);
endtask

// -----------------------------------------------------------------------------
// test_mode: the ring on the core clock alone, resets acting directly
// -----------------------------------------------------------------------------

// Frames are driven half a cycle after a rising core edge and the response
// is read three quarters into each cycle.
task automatic scan_clock_command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                                  output logic [3:0] status, output logic [31:0] value);
  logic [48:0] frame = {1'b1, opcode, address, data};
  logic [35:0] response;
  int          waited;

  for (int i = 48; i >= 0; i--) begin
    @(posedge core_clk);
    #(core_period / 2.0);
    ring_in = frame[i];
  end
  @(posedge core_clk);
  #(core_period / 2.0);
  ring_in = 1'b0;

  waited = 0;
  do begin
    @(posedge core_clk);
    #(core_period * 0.75);
    waited++;
    if (ring_out !== 1'b0 && ring_out !== 1'b1)
      fail("ring_out is unknown in test mode");
  end while (ring_out !== 1'b1 && waited < 400);
  if (ring_out !== 1'b1) begin
    fail($sformatf("no response to command %0h at %03h in test mode", opcode, address));
    status = 4'hF;
    value  = 32'h0;
    return;
  end
  for (int i = 35; i >= 0; i--) begin
    @(posedge core_clk);
    #(core_period * 0.75);
    response[i] = ring_out;
  end
  status = response[35:32];
  value  = response[31:0];

  repeat (4) begin
    @(posedge core_clk);
    #(core_period * 0.75);
    if (ring_out !== 1'b0)
      fail("ring_out not low after a response in test mode");
  end
endtask

task automatic expect_scan_clock_read(logic [11:0] address, logic [31:0] expected, string name);
  logic [3:0]  status;
  logic [31:0] value;
  scan_clock_command(OP_READ, address, 32'h0, status, value);
  if (status !== STATUS_DONE || value !== expected)
    fail($sformatf("%s in test mode: status %0d, data %08h, expected status 0, data %08h", name, status, value,
                   expected));
endtask

task automatic test_test_mode();
  logic [3:0]  status;
  logic [31:0] value;

  test_mode     = 1'b1;
  scan_en       = 1'b0;
  link_clock_on = 1'b0;
  ring_clock_on = 1'b0;

  // The resets fall after the start, because a model of a register with an
  // asynchronous load may miss a reset that is low from time zero.
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  ring_rst_n = 1'b1;

  // The scan clock period is set after the clock has read its plusarg. The
  // resets fall before the first core edge at 1.3 ns, so that a four-state
  // run checks no assertion on unknown registers.
  #1.0;
  core_period = 40.0;
  core_rst_n = 1'b0;
  link_rst_n = 1'b0;
  ring_rst_n = 1'b0;

  // Every reset low for the minimum length, released half a cycle after an edge
  repeat (int'($ceil(RESET_MIN / core_period)) + 2) @(posedge core_clk);
  #(core_period / 2.0);
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  ring_rst_n = 1'b1;

  // The 40th edge of the ring clock, now the core clock
  repeat (39) @(posedge core_clk);
  expect_scan_clock_read(REG_ID, ID_VALUE, "ID");
  expect_scan_clock_read(REG_STATUS, 32'h0, "STATUS");
  expect_scan_clock_read(REG_CONTROL, 32'h4, "CONTROL");
  scan_clock_command(OP_WRITE, REG_CONTROL, 32'h3, status, value);
  if (status !== STATUS_DONE || value !== 32'h0)
    fail($sformatf("CONTROL write in test mode: status %0d, data %08h", status, value));
  expect_scan_clock_read(REG_CONTROL, 32'h3, "CONTROL after a write");
  if (out_valid !== 1'b0)
    fail("out_valid is not low in test mode without hits");

  // A core reset alone clears CONTROL
  @(posedge core_clk);
  #(core_period / 2.0);
  core_rst_n = 1'b0;
  repeat (int'($ceil(RESET_MIN / core_period))) @(posedge core_clk);
  #(core_period / 2.0);
  core_rst_n = 1'b1;
  repeat (39) @(posedge core_clk);
  expect_scan_clock_read(REG_CONTROL, 32'h4, "CONTROL after a core reset");
  expect_scan_clock_read(REG_ID, ID_VALUE, "ID after a core reset");
endtask

// -----------------------------------------------------------------------------
// Selection
// -----------------------------------------------------------------------------

// One process for each test keeps each compiled function small
string test_list [$] = '{"full_load", "idle", "one_port", "updates", "resets", "bist", "errors", "latency",
                         "random", "banks", "test_mode"};
bit    test_go   = 1'b0;
bit    test_done = 1'b0;

initial begin
  wait (test_go);
  if (test_name == "full_load") begin
    test_full_load();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "idle") begin
    test_idle();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "one_port") begin
    test_one_port();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "updates") begin
    test_updates();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "resets") begin
    test_resets();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "bist") begin
    test_bist();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "errors") begin
    test_errors();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "latency") begin
    test_latency();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "random") begin
    test_random();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "banks") begin
    test_banks();
    test_done = 1'b1;
  end
end

initial begin
  wait (test_go);
  if (test_name == "test_mode") begin
    test_test_mode();
    test_test_mode_exit();
    test_done = 1'b1;
  end
end

task automatic run_test(string name);
  bit known = 1'b0;
  foreach (test_list[i])
    if (test_list[i] == name)
      known = 1'b1;
  if (!known) begin
    fail($sformatf("unknown test %s", name));
    return;
  end
  test_go = 1'b1;
  wait (test_done);
endtask

// -----------------------------------------------------------------------------
// test_mode: leaving test mode during a march (design review EC-16)
// -----------------------------------------------------------------------------

// From any mode, every reset low for the minimum length on the scan clock
task automatic enter_test_mode();
  out_check_on  = 1'b0;
  core_clock_on = 1'b0;
  link_clock_on = 1'b0;
  ring_clock_on = 1'b0;
  #(RING_PERIOD);
  core_rst_n = 1'b0;
  link_rst_n = 1'b0;
  ring_rst_n = 1'b0;
  scan_en    = 1'b0;
  #(core_period);
  test_mode   = 1'b1;
  core_period = 40.0;
  #(core_period);
  core_clock_on = 1'b1;
  repeat (int'($ceil(RESET_MIN / core_period)) + 2) @(posedge core_clk);
  #(core_period / 2.0);
  core_rst_n = 1'b1;
  link_rst_n = 1'b1;
  ring_rst_n = 1'b1;
  repeat (39) @(posedge core_clk);
endtask

// BIST marches on the scan clock when the resets fall, so the direct resets
// clear the engine with its enables high. Once test_mode has fallen, the core
// reset comes from the core sequence again, whose flops follow core_rst_n only
// after seven capture cycles in reset.
task automatic leave_test_mode(int cycles_in_reset);
  logic [3:0]  status;
  logic [31:0] value;
  realtime     period = 8.695;

  scan_clock_command(OP_WRITE, REG_BIST_START, 32'h1, status, value);
  if (status !== STATUS_DONE)
    fail($sformatf("BIST_START write in test mode: status %0d", status));
  expect_scan_clock_read(REG_STATUS, 32'h1, $sformatf("STATUS before leaving with %0d cycles in reset",
                                                       cycles_in_reset));

  // Exit, every pin change with the clock stopped
  core_clock_on = 1'b0;
  #(core_period);
  core_rst_n = 1'b0;
  link_rst_n = 1'b0;
  ring_rst_n = 1'b0;
  #(core_period);
  if (cycles_in_reset > 0) begin
    core_clock_on = 1'b1;
    repeat (cycles_in_reset) @(posedge core_clk);
    #(core_period / 2.0);
    core_clock_on = 1'b0;
    #(core_period);
  end
  test_mode = 1'b0;
  #(core_period);

  // Functional mode, every reset low for the minimum length
  void'($value$plusargs("period_ns=%f", period));
  core_period   = period;
  core_clock_on = 1'b1;
  link_clock_on = 1'b1;
  ring_clock_on = 1'b1;
  #(RESET_MIN + 5.0);
  ring_rst_n = 1'b1;
  link_rst_n = 1'b1;
  @(posedge core_clk);
  #1.0;
  core_rst_n = 1'b1;
  repeat (8) @(posedge core_clk);
endtask

// The specified order, then test_mode falling before the clock runs in reset
task automatic test_test_mode_exit();
  enter_test_mode();
  leave_test_mode(7);
  enter_test_mode();
  leave_test_mode(0);
endtask
