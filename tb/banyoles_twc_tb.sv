// -----------------------------------------------------------------------------
// banyoles_twc_tb.sv    Self-checking top-level testbench of the chip
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module banyoles_twc_tb;

  import twc_reference_pkg::*;
  import twc_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime LINK_PHASE  = 3.0;
  localparam realtime RING_PHASE  = 7.0;
  localparam realtime RESET_MIN   = 1000.0;

  realtime core_period = 8.695;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;

  // A test may hold a clock low
  bit core_clock_on = 1'b1;
  bit link_clock_on = 1'b1;
  bit ring_clock_on = 1'b1;

  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.3);
    forever begin
      core_clk = core_clock_on;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // The specification allows a link_clk high time of 45% to 55% of the
  // period, and out_clk rises on its falling edge (+link_duty=45).
  realtime link_high = LINK_PERIOD / 2.0;

  initial begin
    real duty;
    if ($value$plusargs("link_duty=%f", duty))
      link_high = LINK_PERIOD * duty / 100.0;
    #(LINK_PHASE);
    forever begin
      link_clk = link_clock_on;
      #(link_high);
      link_clk = 1'b0;
      #(LINK_PERIOD - link_high);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ring_clock_on;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // Rising link and ring edges are on a fixed grid
  function automatic realtime link_edge_after(realtime t, int n);
    longint k = longint'($floor((t - LINK_PHASE) / LINK_PERIOD)) + 1;
    return LINK_PHASE + real'(k + n - 1) * LINK_PERIOD;
  endfunction

  function automatic realtime ring_edge_after(realtime t, int n);
    longint k = longint'($floor((t - RING_PHASE) / RING_PERIOD)) + 1;
    return RING_PHASE + real'(k + n - 1) * RING_PERIOD;
  endfunction

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic [7:0]  hit_data [3];
  logic        hit_frame [3];
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in    = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  wire         ring_out;
  wire  [23:0] out_data;
  wire         out_valid;
  wire         out_clk;

  initial
    for (int p = 0; p < 3; p++) begin
      hit_data[p]  = 8'h00;
      hit_frame[p] = 1'b0;
    end

  // Channels of random hits, queued beats and malformed-hit times by port
  int_list  pool [3];
  item_list port_queue [3];
  time_list malformed_times [3];

  initial
    for (int p = 0; p < 3; p++) begin
      pool[p]            = new();
      recent_words[p]    = new();
      port_queue[p]      = new();
      malformed_times[p] = new();
    end

  banyoles_twc dut (
    .hit0_data  (hit_data[0]),
    .hit1_data  (hit_data[1]),
    .hit2_data  (hit_data[2]),
    .hit0_frame (hit_frame[0]),
    .hit1_frame (hit_frame[1]),
    .hit2_frame (hit_frame[2]),
    .link_clk   (link_clk),
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Checking state
  // ---------------------------------------------------------------------------

  scoreboard sb = new();
  string     test_name = "full_load";
  int        max_errors = 20;

  bit      out_check_on  = 1'b0;
  bit      ring_check_on = 1'b0;
  realtime link_low_since = 0.0;
  realtime ring_low_since = 0.0;
  int      words_seen     = 0;
  realtime latency_min    = 1.0e9;
  realtime latency_max    = 0.0;
  bit      latency_on     = 1'b0;

  function automatic void fail(string message);
    sb.fail($realtime, message);
  endfunction

  always @(negedge link_rst_n)
    link_low_since = $realtime;

  always @(negedge ring_rst_n)
    ring_low_since = $realtime;

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  // The receiver captures out_valid and out_data on the rising edge of
  // out_clk, one link_clk high time after the rising link_clk edge that
  // launched them.
  realtime link_rise = 0.0;

  always @(posedge link_clk)
    link_rise = $realtime;

  initial begin : output_monitor
    forever begin
      @(posedge out_clk);
      if (!out_check_on)
        continue;
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
        continue;
      end
      if (!link_rst_n && $realtime - link_low_since > 3.0 * LINK_PERIOD) begin
        if (out_valid)
          fail("out_valid high during link reset");
        continue;
      end
      if (!out_valid)
        continue;
      if ($isunknown(out_data)) begin
        fail($sformatf("out_data unknown with out_valid high: %06h", out_data));
        continue;
      end
      words_seen++;
      sb.observe(out_data, $realtime);
      if (latency_on)
        measure_latency(link_rise, $realtime);
    end
  end

  // The specification counts latency from the link edge that samples the
  // first beat to the link edge that launches out_valid. The receiver sees
  // the word one link_clk high time later.
  realtime capture_min = 1.0e9;
  realtime capture_max = 0.0;

  function automatic void measure_latency(realtime t_launch, realtime t_capture);
    hit_record record  = sb.finished[sb.finished.size() - 1];
    realtime   cycles  = (t_launch - record.t_sample) / LINK_PERIOD;
    realtime   capture = (t_capture - record.t_sample) / LINK_PERIOD;
    if (record.outcome != SEEN)
      return;
    if (cycles < latency_min)
      latency_min = cycles;
    if (cycles > latency_max)
      latency_max = cycles;
    if (capture < capture_min)
      capture_min = capture;
    if (capture > capture_max)
      capture_max = capture;
    if (cycles < 14.99 || cycles > 19.01)
      fail($sformatf("latency of hit #%0d is %0.1f link cycles, outside 15 to 19", record.id, cycles));
    if (t_capture - t_launch < link_high - 0.001 || t_capture - t_launch > link_high + 0.001)
      fail($sformatf("hit #%0d captured %0.3f ns after its launching link edge, expected %0.3f", record.id,
                     t_capture - t_launch, link_high));
  endfunction

  // ---------------------------------------------------------------------------
  // Output window
  // ---------------------------------------------------------------------------

  // out_valid and out_data must hold from the setup time before to the hold
  // time after every rising edge of out_clk. A link reset clears them at any
  // moment, so nothing is judged while link_rst_n is low.
  localparam realtime OUTPUT_SETUP = 4.0;
  localparam realtime OUTPUT_HOLD  = 1.0;

  realtime output_changed  = -1.0e9;
  realtime output_captured = -1.0e9;

  always @(out_valid or out_data) begin
    output_changed = $realtime;
    if (out_check_on && link_rst_n)
      assert ($realtime - output_captured >= OUTPUT_HOLD)
      else fail($sformatf("out_valid or out_data changed %0.3f ns after the out_clk rising edge",
                          $realtime - output_captured));
  end

  always @(posedge out_clk) begin
    output_captured = $realtime;
    if (out_check_on && link_rst_n)
      assert ($realtime - output_changed >= OUTPUT_SETUP)
      else fail($sformatf("out_valid or out_data changed %0.3f ns before the out_clk rising edge",
                          $realtime - output_changed));
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  ring_request ring_pending [$];
  int          ring_sent     = 0;
  int          ring_started  = 0;
  int          ring_finished = 0;
  logic [31:0] coef_stage [4] = '{0, 0, 0, 0};
  bit          stage_known   = 1'b1;

  initial begin : ring_monitor
    realtime     t_edge;
    bit          active;
    bit          unknown_seen;
    int          bits;
    logic [35:0] shift;
    ring_request request;
    active = 1'b0;
    bits   = 0;
    shift  = '0;
    forever begin
      @(posedge ring_clk);
      t_edge = $realtime;
      #70.0;
      if (!ring_rst_n) begin
        active = 1'b0;
        if (ring_check_on && $realtime - ring_low_since > 3.0 * RING_PERIOD && ring_out !== 1'b0)
          fail("ring_out not low during ring reset");
        continue;
      end
      if (!ring_check_on)
        continue;
      if ($isunknown(ring_out) && !active) begin
        fail("ring_out is unknown");
        continue;
      end
      if (!active) begin
        if (ring_out) begin
          active       = 1'b1;
          unknown_seen = 1'b0;
          bits         = 0;
          if (ring_pending.size() <= ring_started - ring_finished) begin
            fail("response start bit without a command");
            active = 1'b0;
          end
          else begin
            ring_pending[ring_started - ring_finished].t_response = t_edge;
            ring_started++;
          end
        end
      end
      else begin
        shift = {shift[34:0], ring_out};
        bits++;
        if ($isunknown(ring_out) && !unknown_seen) begin
          unknown_seen = 1'b1;
          fail($sformatf("ring_out is unknown in bit %0d of the response to command %0h at %03h", bits + 1,
                         ring_pending[0].opcode, ring_pending[0].address));
        end
        if (bits == 36) begin
          request = ring_pending.pop_front();
          active  = 1'b0;
          request.status    = shift[35:32];
          request.read_data = shift[31:0];
          request.done      = 1'b1;
          ring_finished++;
          ring_completed(request);
        end
      end
    end
  end

  function automatic bit memory_command(ring_request request);
    return request.opcode inside {OP_COEF_UPDATE, OP_PARAM_WRITE} && request.address[11:10] == 2'b00;
  endfunction

  function automatic void ring_completed(ring_request request);
    if (!request.allowed_status[request.status])
      fail($sformatf("command %0h at %03h data %08h answered status %0d", request.opcode, request.address,
                     request.data, request.status));
    if (request.status != STATUS_DONE && request.read_data != 0)
      fail($sformatf("status %0d response carries data %08h", request.status, request.read_data));
    foreach (request.versions[v])
      case (request.status)
        STATUS_DONE:  request.versions[v].t_confirm = request.t_response;
        STATUS_ERROR: request.versions[v].possible  = 1'b0;
        default:      request.versions[v].t_settled = request.t_response;
      endcase
    if (request.opcode == OP_WRITE && request.address >= REG_COEF_STAGE0 && request.address < REG_COEF_STAGE0 + 4)
      case (request.status)
        STATUS_DONE:  coef_stage[request.address - REG_COEF_STAGE0] = request.data;
        STATUS_ERROR: ;
        default:      stage_known = 1'b0;
      endcase
    if (request.opcode == OP_WRITE && request.address == REG_CONTROL && request.status == STATUS_DONE)
      sb.model.track_shift = request.data[2:0];
  endfunction

  // Versions are recorded when the frame ends, when the stage writes before
  // it have been answered.
  function automatic void frame_issued(ring_request request);
    int             channel = request.address[9:0];
    channel_version previous;
    logic [63:0]    coef [2];
    logic [31:0]    param;

    if (!memory_command(request))
      return;
    previous = sb.latest(channel);
    if (previous == null)
      fail($sformatf("bench: memory command for channel %0d before BIST", channel));
    if (request.opcode == OP_COEF_UPDATE) begin
      if (!stage_known)
        fail("bench: coefficient update with unknown stage registers");
      coef[0] = {coef_stage[0], coef_stage[1]};
      coef[1] = {coef_stage[2], coef_stage[3]};
      param   = previous.param;
    end
    else begin
      coef  = previous.coef;
      param = request.data;
    end
    request.add_version(sb.add_version(channel, coef, param, request.t_end));
  endfunction

  int          ring_epoch  = 0;
  int          ring_queued = 0;
  int          ring_framed = 0;
  ring_request ring_queue [$];

  // Frames are sent one at a time, each after the start bit of the previous
  // response. A ring reset stops a frame that is still being sent.
  initial begin : ring_host
    ring_request request;
    logic [48:0] frame;
    int          epoch;
    forever begin
      wait (ring_queued > ring_sent && ring_started == ring_sent);
      request = ring_queue.pop_front();
      epoch   = ring_epoch;
      ring_sent++;
      ring_pending.push_back(request);
      frame = {1'b1, request.opcode, request.address, request.data};
      @(posedge ring_clk);
      #20.0;
      ring_in = frame[48];
      request.t_start = $realtime - 20.0 + RING_PERIOD;
      for (int i = 47; i >= 0 && ring_epoch == epoch; i--) begin
        @(posedge ring_clk);
        #20.0;
        if (ring_epoch == epoch)
          ring_in = frame[i];
      end
      if (ring_epoch == epoch) begin
        @(posedge ring_clk);
        request.t_end = $realtime;
        frame_issued(request);
        #20.0;
      end
      ring_in     = 1'b0;
      ring_framed = request.number;
    end
  end

  task automatic ring_wait_framed(int number);
    wait (ring_framed >= number);
  endtask

  // Returns when the frame has been sent
  task automatic ring_issue(ring_request request);
    ring_queued++;
    request.number = ring_queued;
    if (request.allowed_status == 0)
      request.allowed_status = 16'h0001;
    ring_queue.push_back(request);
    ring_wait_framed(request.number);
  endtask

  function automatic ring_request new_request(logic [3:0] opcode, logic [11:0] address, logic [31:0] data,
                                              bit [15:0] allowed = 16'h0001);
    ring_request request = new();
    request.opcode         = opcode;
    request.address        = address;
    request.data           = data;
    request.allowed_status = allowed;
    return request;
  endfunction

  task automatic ring_post(logic [3:0] opcode, logic [11:0] address, logic [31:0] data,
                           bit [15:0] allowed = 16'h0001);
    ring_request request = new_request(opcode, address, data, allowed);
    ring_issue(request);
  endtask

  // A wait on a class member does not compile in Verilator, so the value
  // is passed in
  task automatic ring_wait(int number);
    wait (ring_finished >= number);
  endtask

  task automatic ring_command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                              output ring_request request, input bit [15:0] allowed = 16'h0001);
    request = new_request(opcode, address, data, allowed);
    ring_issue(request);
    ring_wait(request.number);
  endtask

  // A ring reset cuts the response of every command still waiting
  function automatic void ring_abort_pending();
    foreach (ring_pending[i]) begin
      ring_pending[i].cut  = 1'b1;
      ring_pending[i].done = 1'b1;
      foreach (ring_pending[i].versions[v])
        ring_pending[i].versions[v].t_settled = $realtime + 2000.0;
      if (ring_pending[i].opcode == OP_WRITE && ring_pending[i].address >= REG_COEF_STAGE0 &&
          ring_pending[i].address < REG_COEF_STAGE0 + 4)
        stage_known = 1'b0;
    end
    ring_pending.delete();
    ring_epoch++;
    ring_in       = 1'b0;
    ring_started  = ring_sent;
    ring_finished = ring_sent;
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ring_request request;
    ring_command(OP_READ, address, 32'h0, request);
    value = request.read_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    ring_request request;
    ring_command(OP_WRITE, address, value, request);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, seen, value));
  endtask

  task automatic expect_error(logic [3:0] opcode, logic [11:0] address, logic [31:0] data);
    ring_request request;
    ring_command(opcode, address, data, request, 16'h0002);
  endtask

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------

  bit reference_channel [CHANNELS] = '{default: 1'b0};

  task automatic stage_coefficients(logic [63:0] coef [2]);
    ring_post(OP_WRITE, REG_COEF_STAGE0 + 0, coef[0][63:32]);
    ring_post(OP_WRITE, REG_COEF_STAGE0 + 1, coef[0][31:0]);
    ring_post(OP_WRITE, REG_COEF_STAGE0 + 2, coef[1][63:32]);
    ring_post(OP_WRITE, REG_COEF_STAGE0 + 3, coef[1][31:0]);
    stage_known = 1'b1;
  endtask

  task automatic coef_update(int channel, bit [15:0] allowed = 16'h0001);
    ring_post(OP_COEF_UPDATE, 12'(channel), 32'h0, allowed);
  endtask

  task automatic param_write(int channel, logic [31:0] param, bit [15:0] allowed = 16'h0001);
    reference_channel[channel] = param[0];
    ring_post(OP_PARAM_WRITE, 12'(channel), param, allowed);
  endtask

  task automatic ring_drain();
    wait (ring_started == ring_sent && ring_finished == ring_sent);
  endtask

  // Coefficient sets differ in c0 by 16 arrival LSBs per step and elsewhere
  // by less, so two versions of one channel never give the same word.
  function automatic void coef_variant(int step, output logic [63:0] coef [2]);
    logic [15:0] c [2][4];
    c[0] = '{16'h0012, 16'hff40, 16'h0230, 16'h0a00};
    c[1] = '{16'hfff3, 16'h00c8, 16'hfe10, 16'hf700};
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 3; i++)
        if (step != 0)
          c[s][i] = c[s][i] + 16'($urandom_range(255)) - 16'd128;
      c[s][3] = c[s][3] + 16'(step * 16'h1000);
      coef[s] = {c[s][0], c[s][1], c[s][2], c[s][3]};
    end
  endfunction

  typedef struct {
    int          channel;
    logic [15:0] offset;
    logic [10:0] gain;
    logic [3:0]  group;
    logic        reference;
  } channel_plan_t;

  function automatic logic [31:0] plan_param(channel_plan_t plan);
    return make_param(plan.offset, plan.gain, plan.group, plan.reference);
  endfunction

  // Two reference channels, groups 5 and 9, and their members on every
  // port. The first four cover the four banks.
  localparam int CH_REF_A    = 10'h0C1;
  localparam int CH_GROUP_A1 = 10'h012;
  localparam int CH_GROUP_A2 = 10'h2A8;
  localparam int CH_PLAIN    = 10'h0BF;
  localparam int CH_GROUP_A0 = 10'h183;
  localparam int CH_REF_B    = 10'h1F2;
  localparam int CH_GROUP_B0 = 10'h301;
  localparam int CH_UPDATE   = 10'h3E2;

  //                                 channel      offset    gain     group  reference
  channel_plan_t basic_plan [4] = '{'{CH_REF_A,    16'h0010, 11'h000, 4'd5,  1'b1},
                                    '{CH_GROUP_A1, 16'h1f40, 11'h1a3, 4'd5,  1'b0},
                                    '{CH_GROUP_A2, 16'hfc18, 11'h600, 4'd5,  1'b0},
                                    '{CH_PLAIN,    16'h0123, 11'h0c0, 4'd9,  1'b0}};

  channel_plan_t extra_plan [4] = '{'{CH_GROUP_A0, 16'h0400, 11'h3ff, 4'd5,  1'b0},
                                    '{CH_REF_B,    16'hff00, 11'h010, 4'd9,  1'b1},
                                    '{CH_GROUP_B0, 16'h2222, 11'h155, 4'd9,  1'b0},
                                    '{CH_UPDATE,   16'h0808, 11'h7c0, 4'd0,  1'b0}};

  int coef_step [CHANNELS] = '{default: 0};

  task automatic load_plan(channel_plan_t plan [4]);
    logic [63:0] coef [2];
    coef_variant(0, coef);
    stage_coefficients(coef);
    foreach (plan[i])
      coef_update(plan[i].channel);
    foreach (plan[i])
      param_write(plan[i].channel, plan_param(plan[i]));
    ring_drain();
  endtask

  // A new coefficient set for one channel, staged and written
  task automatic update_channel(int channel, bit [15:0] allowed = 16'h0001);
    logic [63:0] coef [2];
    coef_step[channel] = (coef_step[channel] + 1) % 16;
    coef_variant(coef_step[channel], coef);
    stage_coefficients(coef);
    coef_update(channel, allowed);
  endtask

  // ---------------------------------------------------------------------------
  // Hit ports
  // ---------------------------------------------------------------------------

  bit traffic_on [3]   = '{0, 0, 0};
  int traffic_gap [3]  = '{0, 0, 0};
  bit port_busy [3]    = '{0, 0, 0};
  int malformed_sent [3] = '{0, 0, 0};

  function automatic void identity_pool(int port, int count);
    for (int i = 0; i < count; i++) begin
      int bank;
      int index;
      bank  = i % 4;
      index = port + 3 * (20 + 7 * i);
      pool[port].push((index * 4 + bank) % CHANNELS);
    end
  endfunction

  function automatic void basic_pools();
    foreach (pool[p])
      pool[p].clear();
    foreach (basic_plan[i])
      pool[sb.port_of[basic_plan[i].channel]].push(basic_plan[i].channel);
    for (int p = 0; p < 3; p++)
      identity_pool(p, 4);
  endfunction

  // The scoreboard may skip a refused hit, so the word of a random hit must
  // differ from the words of the port's recent hits, or a later hit could be
  // taken for an earlier one.
  localparam int RECENT_HITS = 128;

  int_list recent_words [3];

  function automatic logic [23:0] expected_word(logic [31:0] hit);
    channel_version version = sb.latest(hit_channel(hit));
    if (version == null)
      return {hit_channel(hit), hit_time(hit), 1'b0};
    return sb.model.predict(hit, version.coef, version.param);
  endfunction

  function automatic logic [31:0] random_hit(int port);
    int          channel = pool[port].items[$urandom_range(pool[port].items.size() - 1)];
    logic [12:0] arrival = 13'($urandom);
    logic [8:0]  tot     = 9'($urandom);
    logic [31:0] hit;
    logic [23:0] word;

    if (reference_channel[channel] && $urandom_range(3) != 0)
      arrival = {arrival[12:8], 8'h00} + 13'($urandom_range(8)) - 13'd4;
    for (int i = 0; i < 2 * RECENT_HITS; i++) begin
      hit  = make_hit(10'(channel), arrival, tot);
      word = expected_word(hit);
      if (!(int'(word) inside {recent_words[port].items}))
        break;
      arrival = arrival + 13'd1;
    end
    recent_words[port].push(int'(word));
    if (recent_words[port].items.size() > RECENT_HITS)
      recent_words[port].drop_oldest();
    return hit;
  endfunction


  int         port_queued [3] = '{0, 0, 0};
  int         port_done [3]   = '{0, 0, 0};

  // Beats are driven 2 ns after a link edge and sampled at the next one. A
  // malformed hit is cut short by the frame bit on beat 2, 3 or 4.
  task automatic drive_item(int port, port_item_t item);
    int beats = item.kind == BEATS_HIT ? 4 : item.count;
    for (int b = 0; b < beats; b++) begin
      @(posedge link_clk);
      #2.0;
      if (item.kind == BEATS_IDLE) begin
        hit_frame[port] = 1'b0;
        hit_data[port]  = 8'($urandom);
      end
      else begin
        hit_frame[port] = (b == 0);
        hit_data[port]  = item.hit[31 - 8 * b -: 8];
      end
      if (item.kind == BEATS_HIT && b == 0)
        void'(sb.add_hit(port, item.hit, $realtime - 2.0 + LINK_PERIOD));
    end
    if (item.kind == BEATS_MALFORMED) begin
      malformed_sent[port]++;
      malformed_times[port].push($realtime - 2.0 + 2.0 * LINK_PERIOD);
    end
  endtask

  // Queued items go first, then random traffic while it is switched on
  task automatic port_driver(int port);
    port_item_t item;
    forever begin
      wait (port_queued[port] > port_done[port] || traffic_on[port]);
      if (port_queued[port] > port_done[port]) begin
        item = port_queue[port].pop();
        drive_item(port, item);
        port_done[port]++;
      end
      else begin
        port_busy[port] = 1'b1;
        item = '{BEATS_HIT, random_hit(port), 0};
        drive_item(port, item);
        if (traffic_gap[port] > 0) begin
          item = '{BEATS_IDLE, 32'h0, traffic_gap[port]};
          drive_item(port, item);
        end
        port_busy[port] = 1'b0;
      end
    end
  endtask

  for (genvar p = 0; p < 3; p++) begin : g_port
    initial
      port_driver(p);
  end

  task automatic port_wait(int port, int number);
    wait (port_done[port] >= number);
  endtask

  task automatic port_push(int port, beat_kind_t kind, logic [31:0] hit, int count);
    port_item_t item = '{kind, hit, count};
    port_queue[port].push(item);
    port_queued[port]++;
    port_wait(port, port_queued[port]);
  endtask

  task automatic send_hit(int port, logic [31:0] hit);
    port_push(port, BEATS_HIT, hit, 0);
  endtask

  task automatic idle_beats(int port, int count);
    if (count > 0)
      port_push(port, BEATS_IDLE, 32'h0, count);
  endtask

  task automatic send_malformed(int port, logic [31:0] hit, int beats);
    port_push(port, BEATS_MALFORMED, hit, beats);
  endtask

  function automatic int malformed_before(int port, realtime t);
    int count = 0;
    foreach (malformed_times[port].items[i])
      if (malformed_times[port].items[i] < t)
        count++;
    return count > 255 ? 255 : count;
  endfunction

  task automatic start_traffic(bit [2:0] ports, int gap = 0);
    for (int p = 0; p < 3; p++)
      if (ports[p]) begin
        traffic_gap[p] = gap;
        traffic_on[p]  = 1'b1;
      end
  endtask

  task automatic stop_traffic();
    traffic_on = '{0, 0, 0};
    #1.0;
    wait (!port_busy[0] && !port_busy[1] && !port_busy[2]);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime last_link_reset = 0.0;
  int      core_reset_cycles;

  task automatic link_reset(realtime length = RESET_MIN);
    window item = new(WINDOW_LINK, $realtime);
    sb.add_window(item);
    link_rst_n = 1'b0;
    last_link_reset = $realtime;
    #(length);
    link_rst_n = 1'b1;
    item.t_rise  = $realtime;
    item.t_edge3 = link_edge_after($realtime, 3);
    item.t_edge8 = link_edge_after($realtime, 8);
  endtask

  // core_rst_n changes 1 ns after a core edge
  task automatic core_reset(output realtime t_rise);
    window item;
    @(posedge core_clk);
    #1.0;
    item = new(WINDOW_CORE, $realtime);
    sb.add_window(item);
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    item.t_rise  = $realtime;
    item.t_edge8 = link_edge_after($realtime, 8);
    t_rise = $realtime;
    core_was_reset();
  endtask

  function automatic void core_was_reset();
    sb.model.reset();
    coef_stage    = '{0, 0, 0, 0};
    stage_known   = 1'b1;
  endfunction

  task automatic ring_reset(realtime length = RESET_MIN);
    ring_rst_n = 1'b0;
    #(length);
    ring_abort_pending();
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------

  // Every reset starts low at time zero and is held for the minimum length
  task automatic start_chip();
    realtime t_rise;
    core_reset_cycles = int'($ceil(RESET_MIN / core_period));
    #(RESET_MIN + 5.0);
    ring_rst_n = 1'b1;
    link_rst_n = 1'b1;
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    t_rise = $realtime;
    ring_check_on = 1'b1;
    repeat (4) @(posedge link_clk);
    out_check_on = 1'b1;
    wait_first_command(t_rise);
    expect_reg(REG_ID, ID_VALUE, "ID");
  endtask

  // A command frame that starts at the 40th ring edge after a core reset
  task automatic wait_first_command(realtime t_rise);
    realtime t_frame = ring_edge_after(t_rise, 40);
    #(t_frame - RING_PERIOD - $realtime - 1.0);
  endtask

  channel_version bist_versions [$];
  realtime        bist_started;

  // BIST leaves every word zero, which the scoreboard takes as a new version
  // of every channel.
  task automatic bist_start();
    ring_request request;
    logic [63:0] zero [2] = '{64'h0, 64'h0};

    ring_command(OP_WRITE, REG_BIST_START, 32'h1, request);
    bist_started = request.t_end;
    bist_versions.delete();
    for (int c = 0; c < CHANNELS; c++)
      bist_versions.push_back(sb.add_version(c, zero, 32'h0, bist_started));
  endtask

  function automatic void bist_ended(realtime t_seen);
    foreach (bist_versions[c])
      if (bist_versions[c].t_confirm > t_seen)
        bist_versions[c].t_confirm = t_seen;
  endfunction

  // 4,608 march operations at one per core cycle
  task automatic bist_wait(output logic [31:0] status);
    ring_request request;
    #(bist_started + 4608.0 * core_period - 3.0 * RING_PERIOD - $realtime);
    do begin
      ring_command(OP_READ, REG_STATUS, 32'h0, request);
      status = request.read_data;
    end while (!status[STATUS_BIST_DONE] && $realtime - bist_started < 200000.0);
    if (!status[STATUS_BIST_DONE])
      fail("BIST does not end");
    bist_ended(request.t_response);
  endtask

  task automatic run_bist(bit check_results);
    logic [31:0] status;

    bist_start();
    bist_wait(status);
    if (status !== 32'h0000_000A)
      fail($sformatf("STATUS after BIST is %08h, expected 0000000a", status));
    if (check_results)
      for (int b = 0; b < 8; b++)
        expect_reg(REG_BIST_RESULT0 + 12'(b), 32'h0, $sformatf("BIST_RESULT%0d", b));
  endtask

  // Waits until the chip has been quiet for a while, then settles every hit
  // and compares the drop counters with what the windows allow.
  int rx_dropped_base [3] = '{0, 0, 0};
  int out_dropped_bound    = 0;
  realtime settled_link_reset = 0.0;

  task automatic wait_quiet(realtime quiet = 2000.0);
    int seen;
    do begin
      seen = words_seen;
      #(quiet);
    end while (words_seen != seen);
  endtask

  task automatic settle(bit [2:0] read_counters = 3'b111);
    int count_min [3];
    int count_max [3];
    int lost_in_link;
    bit link_reset_since = last_link_reset > settled_link_reset;

    stop_traffic();
    wait_quiet();
    sb.close_pending($realtime);
    sb.settle($realtime, last_link_reset, count_min, count_max, lost_in_link);
    out_dropped_bound += lost_in_link;
    for (int p = 0; p < 3; p++) begin
      int base;
      int low;
      int high;
      logic [31:0] seen;
      base = link_reset_since ? 0 : rx_dropped_base[p];
      low  = base + count_min[p] > 255 ? 255 : base + count_min[p];
      high = base + count_max[p] > 255 ? 255 : base + count_max[p];
      if (!read_counters[p]) begin
        rx_dropped_base[p] = -1;
        continue;
      end
      reg_read(REG_RX_DROPPED + 12'(p), seen);
      if (base >= 0 && (seen > high || seen < low))
        fail($sformatf("RX_DROPPED%0d reads %0d, expected %0d to %0d", p, seen, low, high));
      rx_dropped_base[p] = seen;
    end
    settled_link_reset = last_link_reset;
  endtask


  // ---------------------------------------------------------------------------
  // Model check
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [31:0] hit;
    logic [63:0] coef0;
    logic [63:0] coef1;
    logic [31:0] param;
    logic [23:0] word;
  } model_vector_t;

  // Worked by hand: identity, one LSB of c0, a rounding tie each way, a wrap
  // below zero and a half-step cube. The tracker sequence (group 3, k = 2)
  // was computed with an independent implementation.
  model_vector_t hand_vectors [7] = '{
    '{32'h0164_6800, 64'h0, 64'h0, 32'h0, 24'h01_6468},
    '{32'h0000_c880, 64'h0000_0000_0000_0100, 64'h0, 32'h0, 24'h00_00c6},
    '{32'h0000_0000, 64'h0000_0000_0000_ffc0, 64'h0, 32'h0, 24'h00_0001},
    '{32'h0000_0000, 64'h0000_0000_0000_ffc1, 64'h0, 32'h0, 24'h00_0000},
    '{32'h0000_0000, 64'h0000_0000_0000_0001, 64'h0, 32'h0, 24'h00_0000},
    '{32'h0000_1180, 64'h0, 64'h0100_0000_0000_0000, 32'h0, 24'h00_0010},
    '{32'h0000_0400, 64'h0, 64'h0, 32'hfff8_0000, 24'h00_0006}
  };

  model_vector_t tracker_vectors [14] = '{
    '{32'ha5d20394, 64'h7fff80007fff8000, 64'h80007fff80007fff, 32'h00000007, 24'ha5d172},
    '{32'h250c0d76, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h1f403466, 24'h25046d},
    '{32'h1d9b7a26, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'hfc18c006, 24'h1d9c3c},
    '{32'h2c3603ac, 64'h7fff80007fff8000, 64'h80007fff80007fff, 32'h80007fe7, 24'h2c15cf},
    '{32'h7b0a03b2, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h00000007, 24'h7b0a16},
    '{32'h3f5c923f, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h1f403466, 24'h3f54cb},
    '{32'hcb0658e2, 64'h7fff80007fff8000, 64'h80007fff80007fff, 32'hfc18c006, 24'hcb0762},
    '{32'h17d1fd28, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h80007fe7, 24'h17f258},
    '{32'h49cf133b, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h00000007, 24'h49cf25},
    '{32'h5c8d30c0, 64'h7fff80007fff8000, 64'h80007fff80007fff, 32'h1f403466, 24'h5c8600},
    '{32'hbe8c7840, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'hfc18c006, 24'hbe8d14},
    '{32'h1e9a5dfc, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h80007fe7, 24'h1ebb02},
    '{32'hdae835dc, 64'h7fff80007fff8000, 64'h80007fff80007fff, 32'h00000007, 24'hdae7f5},
    '{32'he82e4932, 64'h0012ff4002300a00, 64'hfff300c8fe10f700, 32'h1f403466, 24'he8269d}
  };

  task automatic check_model();
    twc_model    model = new();
    logic [63:0] coef [2];
    logic [23:0] word;

    foreach (hand_vectors[i]) begin
      coef = '{hand_vectors[i].coef0, hand_vectors[i].coef1};
      word = model.predict(hand_vectors[i].hit, coef, hand_vectors[i].param);
      if (word !== hand_vectors[i].word)
        fail($sformatf("model: hand vector %0d gives %06h, expected %06h", i, word, hand_vectors[i].word));
    end

    model.track_shift = 2;
    foreach (tracker_vectors[i]) begin
      coef = '{tracker_vectors[i].coef0, tracker_vectors[i].coef1};
      word = model.predict(tracker_vectors[i].hit, coef, tracker_vectors[i].param);
      if (word !== tracker_vectors[i].word)
        fail($sformatf("model: tracker vector %0d gives %06h, expected %06h", i, word, tracker_vectors[i].word));
      model.commit(tracker_vectors[i].hit, coef, tracker_vectors[i].param);
    end
    if (model.phase[3] != -2888)
      fail($sformatf("model: group 3 phase is %0d, expected -2888", model.phase[3]));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "banyoles_twc_tests.svh"

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // Each test ends well inside its limit, about 1.5 times its length
  function automatic realtime watchdog_limit(string name);
    case (name)
      "full_load": return 400.0e3;
      "idle":      return 400.0e3;
      "one_port":  return 400.0e3;
      "latency":   return 300.0e3;
      "bist":      return 600.0e3;
      "updates":   return 850.0e3;
      "random":    return 700.0e3;
      "errors":    return 950.0e3;
      "banks":     return 800.0e3;
      "test_mode": return 100.0e3;
      default:     return 1600.0e3;
    endcase
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    sb.verbose = $test$plusargs("verbose");
    fork
      watchdog(watchdog_limit(test_name));
    join_none
    check_model();
    run_test(test_name);
    finish_bench();
  end

  task automatic watchdog(realtime limit);
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit / 1000.0));
    finish_bench();
  endtask

  always @(sb.errors)
    if (sb.errors >= max_errors) begin
      $display("too many errors");
      finish_bench();
    end

  function automatic void finish_bench();
    $display("%s: %0d hits sent, %0d words checked, %0d of them with the words before a write in flight, %0d errors",
             test_name, sb.sent_total, sb.seen_total, sb.seen_older, sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
