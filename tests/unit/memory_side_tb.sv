// ----------------------------------------------------------------------------
// memory_side_tb.sv    Unit testbench of merger, banks, engine and BIST
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module memory_side_tb;

  localparam real PERIOD      = 8.695;
  localparam int  OUT_DEPTH   = 16;
  localparam int  LANE_STAGES = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic             clock = 1'b0;
  logic             reset_n = 1'b1;
  logic             core_quiesce = 1'b0;

  logic [2:0]       head_valid = '0;
  logic [2:0][31:0] head_hit = '0;
  logic [2:0]       pop;
  logic             lane_exit;
  logic [4:0]       out_level = '0;
  logic             pick_valid;
  logic [31:0]      pick_hit;
  logic             read_valid;
  logic [9:0]       read_channel;
  logic             read_segment;
  logic [3:0]       bank_request;
  logic             lane_empty;
  logic [31:0]      hit_count;
  logic [63:0]      coef_word;
  logic [31:0]      param_word;

  logic             command_valid = 1'b0;
  logic [3:0]       command_opcode = '0;
  logic [11:0]      command_address = '0;
  logic [31:0]      command_data = '0;
  logic             response_valid;
  logic [3:0]       response_status;
  logic [31:0]      response_data;

  logic             register_write;
  logic [11:0]      register_address;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             register_error;
  logic [3:0][31:0] coef_stage;
  logic [2:0]       track_shift;
  logic             bist_start;

  logic             update_idle;
  logic [3:0]       bank_lock;
  logic             write_valid;
  logic [1:0]       write_bank;
  logic             write_kind;
  logic [8:0]       write_address;
  logic [63:0]      write_data;

  logic             bist_request;
  logic             bist_running;
  logic             bist_done;
  logic             bist_failed;
  logic             identity;
  logic [7:0][31:0] bist_result;
  logic             bist_enable;
  logic             bist_memory_enable;
  logic             bist_write;
  logic             bist_read;
  logic [8:0]       bist_address;
  logic             bist_pattern;
  logic             bist_compare;
  logic             bist_expected;
  logic [7:0]       bist_fail;

  logic [2:0][7:0]   rx_malformed = '{8'h11, 8'h22, 8'h33};
  logic [2:0][7:0]   rx_dropped   = '{8'h44, 8'h55, 8'h66};
  logic [15:0]       out_dropped  = 16'h7788;
  logic [15:0][15:0] phase;

  always #(PERIOD / 2.0) clock = ~clock;

  initial begin
    for (int group = 0; group < 16; group++) begin
      phase[group] = 16'(16'hfff0 + group);
    end
  end

  hit_merger u_merger (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (1'b0),
    .core_quiesce (core_quiesce),
    .head_valid   (head_valid),
    .head_hit     (head_hit),
    .pop          (pop),
    .bank_lock    (bank_lock),
    .bist_request (bist_request),
    .lane_exit    (lane_exit),
    .out_level    (out_level),
    .pick_valid   (pick_valid),
    .pick_hit     (pick_hit),
    .read_valid   (read_valid),
    .read_channel (read_channel),
    .read_segment (read_segment),
    .bank_request (bank_request),
    .lane_empty   (lane_empty),
    .hit_count    (hit_count)
  );

  bank_array u_bank_array (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (1'b0),
    .read_valid         (read_valid),
    .read_channel       (read_channel),
    .read_segment       (read_segment),
    .bank_request       (bank_request),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_kind         (write_kind),
    .write_address      (write_address),
    .write_data         (write_data),
    .coef_word          (coef_word),
    .param_word         (param_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail)
  );

  update_engine u_engine (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_enable         (1'b0),
    .core_quiesce        (core_quiesce),
    .command_valid       (command_valid),
    .command_opcode      (command_opcode),
    .command_address     (command_address),
    .command_data        (command_data),
    .response_valid      (response_valid),
    .response_status     (response_status),
    .response_data       (response_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .coef_stage          (coef_stage),
    .bist_request        (bist_request),
    .update_idle         (update_idle),
    .bank_lock           (bank_lock),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_kind          (write_kind),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  register_file u_register_file (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_enable         (1'b0),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .coef_stage          (coef_stage),
    .track_shift         (track_shift),
    .bist_start          (bist_start),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_failed         (bist_failed),
    .identity            (identity),
    .bist_result         (bist_result),
    .rx_malformed        (rx_malformed),
    .rx_dropped          (rx_dropped),
    .out_dropped         (out_dropped),
    .hit_count           (hit_count),
    .phase               (phase)
  );

  mbist u_mbist (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (1'b0),
    .core_quiesce       (core_quiesce),
    .bist_start         (bist_start),
    .lane_empty         (lane_empty),
    .update_idle        (update_idle),
    .write_valid        (write_valid),
    .bist_request       (bist_request),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .identity           (identity),
    .bist_result        (bist_result),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Shadow memory
  // ==========================================================================

  logic [63:0] shadow_coef  [4][512];
  logic [31:0] shadow_param [4][256];
  logic        shadow_known = 1'b0;

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  localparam int QUEUE_SIZE = 4096;

  logic [31:0] port_queue [3][QUEUE_SIZE];
  int          port_head [3];
  int          port_tail [3];
  int          port_sequence [3];
  int          expected_sequence [3];
  int          queue_peak = 0;
  int          hot_channels [8] = '{5, 6, 7, 300, 301, 517, 518, 1023};

  // ports stamp a sequence number into the time field to check order
  function automatic logic [31:0] make_hit(input int port);
    logic [9:0] channel;
    if ($urandom_range(1, 0) == 1) begin
      channel = 10'(hot_channels[$urandom_range(7, 0)]);
    end else begin
      channel = 10'($urandom_range(1023, 0));
    end
    make_hit = {channel, 2'(port), 11'(port_sequence[port]), 9'($urandom_range(511, 0))};
    port_sequence[port]++;
  endfunction

  always @(posedge clock) begin
    logic [31:0] next_hit;
    for (int port = 0; port < 3; port++) begin
      if (pop[port] || !head_valid[port]) begin
        if (port_tail[port] != port_head[port]) begin
          next_hit         = port_queue[port][port_head[port] % QUEUE_SIZE];
          port_head[port]++;
          head_valid[port] <= 1'b1;
          head_hit[port]   <= next_hit;
        end else begin
          head_valid[port] <= 1'b0;
        end
      end
      if (port_tail[port] - port_head[port] > queue_peak) begin
        queue_peak = port_tail[port] - port_head[port];
      end
    end
  end

  // hit sources: one hit per four link cycles per port at line rate
  real source_rate = 0.0;
  real source_phase [3] = '{0.0, 0.31, 0.67};
  int  arrivals = 0;

  always @(posedge clock) begin
    logic [31:0] new_hit;
    for (int port = 0; port < 3; port++) begin
      source_phase[port] += source_rate;
      if (source_phase[port] >= 1.0) begin
        source_phase[port] -= 1.0;
        new_hit = make_hit(port);
        port_queue[port][port_tail[port] % QUEUE_SIZE] = new_hit;
        port_tail[port]++;
        arrivals++;
      end
    end
  end

  // ==========================================================================
  // Lane and output FIFO models
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [31:0] hit;
    logic [63:0] coef;
    logic [31:0] param;
  } lane_entry_t;

  lane_entry_t lane [1:LANE_STAGES];
  int          picks = 0;
  int          checked = 0;
  int          written_total = 0;
  int          read_total = 0;
  int          written_history [4];
  int          read_history [4];
  real         drain_phase = 0.0;

  initial begin
    for (int stage = 1; stage <= LANE_STAGES; stage++) begin
      lane[stage] = '0;
    end
  end

  assign lane_exit = lane[LANE_STAGES].valid;

  function automatic int lane_occupancy();
    lane_occupancy = 0;
    for (int stage = 1; stage <= LANE_STAGES; stage++) begin
      lane_occupancy += int'(lane[stage].valid);
    end
  endfunction

  always @(posedge clock) begin
    lane_entry_t entry;
    logic [9:0]  channel;
    int          port;
    int          sequence_number;

    // stage 2 words
    if (reset_n && lane[2].valid && shadow_known) begin
      checked++;
      if (coef_word !== lane[2].coef) begin
        fail($sformatf("coef word %h, expected %h, hit %h", coef_word, lane[2].coef, lane[2].hit));
      end
      if (param_word !== lane[2].param) begin
        fail($sformatf("param word %h, expected %h, hit %h", param_word, lane[2].param, lane[2].hit));
      end
    end

    // pick against the shadow before this cycle's write
    entry = '0;
    if (reset_n && pick_valid) begin
      picks++;
      channel               = pick_hit[31:22];
      port                  = int'(pick_hit[21:20]);
      sequence_number       = int'(pick_hit[19:9]);
      entry.valid           = 1'b1;
      entry.hit             = pick_hit;
      entry.coef            = shadow_coef[channel[1:0]][{channel[9:2], pick_hit[8]}];
      entry.param           = shadow_param[channel[1:0]][channel[9:2]];
      if (!pop[port] || $countones(pop) != 1) begin
        fail($sformatf("pop %b does not match the picked port, hit %h heads %b %h %h %h", pop, pick_hit, head_valid, head_hit[0], head_hit[1], head_hit[2]));
      end
      if (sequence_number != (expected_sequence[port] % 2048)) begin
        fail($sformatf("port %0d order: got %0d expected %0d", port, sequence_number, expected_sequence[port]));
      end
      expected_sequence[port]++;
      if (bank_lock[channel[1:0]]) begin
        fail("pick of a locked bank index");
      end
      if (lane_occupancy() + written_total - read_total >= OUT_DEPTH) begin
        fail("pick without output credit");
      end
    end

    for (int stage = LANE_STAGES; stage > 1; stage--) begin
      lane[stage] <= reset_n ? lane[stage - 1] : '0;
    end
    lane[1] <= reset_n ? entry : '0;

    // output FIFO: written at lane exit, read at 100 MHz after the pointer crossing
    if (lane_exit) begin
      written_total++;
    end
    drain_phase += 100.0 / 115.0;
    if (drain_phase >= 1.0 && read_total < written_history[3]) begin
      drain_phase -= 1.0;
      read_total++;
    end else if (drain_phase >= 1.0) begin
      drain_phase = 1.0;
    end
    if (written_total - read_total > OUT_DEPTH) begin
      fail("output FIFO overflow");
    end
    for (int step = 3; step > 0; step--) begin
      written_history[step] = written_history[step - 1];
      read_history[step]    = read_history[step - 1];
    end
    written_history[0] = written_total;
    read_history[0]    = read_total;
    out_level <= 5'(written_history[1] - read_history[3]);
  end

  // ==========================================================================
  // Shadow update and lock timing
  // ==========================================================================

  logic [3:0] lock_history [3];

  always @(posedge clock) begin
    if (write_valid) begin
      if (write_kind) begin
        shadow_param[write_bank][write_address[7:0]] <= write_data[31:0];
      end else begin
        shadow_coef[write_bank][write_address] <= write_data;
      end
    end
    if (bist_enable && !u_mbist.operation_valid && u_mbist.state == 3'd4) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int row = 0; row < 512; row++) begin
          shadow_coef[bank][row] <= '0;
        end
        for (int row = 0; row < 256; row++) begin
          shadow_param[bank][row] <= '0;
        end
      end
      shadow_known <= 1'b1;
    end

    lock_history[2] <= lock_history[1];
    lock_history[1] <= lock_history[0];
    lock_history[0] <= bank_lock;
  end

  // write W of a coefficient update: locked in W-1 and W, and W+1 checked at W+1
  always @(posedge clock) begin
    if (reset_n && write_valid) begin
      if (!bank_lock[write_bank] || !lock_history[0][write_bank]) begin
        fail("write without its lock in W-1 and W");
      end
    end
  end

  // ==========================================================================
  // BIST mode checks
  // ==========================================================================

  logic bist_enable_last = 1'b0;
  logic functional_access_last = 1'b0;
  logic functional_access;

  assign functional_access = read_valid | write_valid;

  always @(posedge clock) begin
    if (reset_n) begin
      if (bist_enable != bist_enable_last && (functional_access || functional_access_last)) begin
        fail("functional access next to a BIST enable change");
      end
      if (bist_enable && !bist_enable_last && lane_occupancy() != 0) begin
        fail("BIST entered with hits in the lane");
      end
      if ((bist_enable || bist_enable_last) && pick_valid) begin
        fail("pick while BIST holds the banks");
      end
    end
    bist_enable_last       <= bist_enable;
    functional_access_last <= functional_access;
  end

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  task automatic command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                         output logic [3:0] status, output logic [31:0] result);
    int waited;
    @(negedge clock);
    command_valid = 1'b1;
    command_opcode = opcode;
    command_address = address;
    command_data = data;
    @(negedge clock);
    command_valid = 1'b0;
    waited = 0;
    while (!response_valid) begin
      @(negedge clock);
      waited++;
      if (waited > 20000) begin
        fail("no response");
        break;
      end
    end
    status = response_status;
    result = response_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [3:0]  status;
    logic [31:0] result;
    command(4'h1, address, 32'd0, status, result);
    if (status != 4'd0 || result != value) begin
      fail($sformatf("read %03h: status %0d data %08h, expected %08h", address, status, result, value));
    end
  endtask

  task automatic expect_status(input logic [3:0] opcode, input logic [11:0] address, input logic [3:0] value);
    logic [3:0]  status;
    logic [31:0] result;
    command(opcode, address, 32'h0000_0001, status, result);
    if (status != value) begin
      fail($sformatf("opcode %0h address %03h: status %0d, expected %0d", opcode, address, status, value));
    end
  endtask

  task automatic register_write_command(input logic [11:0] address, input logic [31:0] data);
    logic [3:0]  status;
    logic [31:0] result;
    command(4'h2, address, data, status, result);
    if (status != 4'd0) begin
      fail($sformatf("write %03h: status %0d", address, status));
    end
  endtask

  task automatic coef_update(input logic [9:0] channel, input logic [63:0] segment0, input logic [63:0] segment1);
    logic [3:0]  status;
    logic [31:0] result;
    register_write_command(12'h004, segment0[63:32]);
    register_write_command(12'h005, segment0[31:0]);
    register_write_command(12'h006, segment1[63:32]);
    register_write_command(12'h007, segment1[31:0]);
    command(4'h3, {2'b00, channel}, 32'd0, status, result);
    if (status != 4'd0) begin
      fail("coefficient update status");
    end
  endtask

  task automatic param_write(input logic [9:0] channel, input logic [31:0] word);
    logic [3:0]  status;
    logic [31:0] result;
    command(4'h4, {2'b00, channel}, word, status, result);
    if (status != 4'd0) begin
      fail("parameter write status");
    end
  endtask

  task automatic wait_bist_done();
    logic [3:0]  status;
    logic [31:0] result;
    int          polls;
    polls = 0;
    do begin
      repeat (200) @(negedge clock);
      command(4'h1, 12'h001, 32'd0, status, result);
      polls++;
    end while (result[0] && polls < 100);
    if (result[0]) begin
      fail("BIST does not finish");
    end
  endtask

  task automatic random_updates(input int count);
    for (int update = 0; update < count; update++) begin
      logic [9:0] channel;
      channel = 10'(hot_channels[$urandom_range(7, 0)]);
      if ($urandom_range(1, 0) == 1) begin
        coef_update(channel, {$urandom, $urandom}, {$urandom, $urandom});
      end else begin
        param_write(channel, $urandom);
      end
    end
  endtask

  // ==========================================================================
  // Idle gating
  // ==========================================================================

  int gated_edges = 0;

  always @(posedge u_merger.unit_clock) gated_edges++;
  always @(posedge u_engine.unit_clock) gated_edges++;
  always @(posedge u_register_file.unit_clock) gated_edges++;
  always @(posedge u_mbist.unit_clock) gated_edges++;
  always @(posedge u_bank_array.u_channel_a.control_clock) gated_edges++;
  always @(posedge u_bank_array.u_channel_c.control_clock) gated_edges++;
  always @(posedge u_bank_array.u_channel_a.g_bank[0].memory_clock) gated_edges++;
  always @(posedge u_bank_array.u_channel_c.g_bank[3].memory_clock) gated_edges++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [3:0]  status;
    logic [31:0] result;
    int          start_picks;
    int          start_arrivals;
    int          edges_before;
    int          drain_cycles;
    int          writes_seen;
    real         rate;

    #1;
    reset_n = 1'b0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // registers after reset
    expect_register(12'h000, 32'h5457_4301);
    expect_register(12'h001, 32'h0000_0000);
    expect_register(12'h002, 32'h0000_0004);
    expect_register(12'h003, 32'h0000_0000);
    expect_register(12'h012, 32'h0000_0011);
    expect_register(12'h014, 32'h0000_0066);
    expect_register(12'h018, 32'h0000_7788);
    expect_register(12'h02f, 32'hffff_ffff);
    expect_register(12'h020, 32'hffff_fff0);
    expect_register(12'h037, 32'h0000_0000);
    register_write_command(12'h002, 32'hffff_fff3);
    expect_register(12'h002, 32'h0000_0003);
    if (track_shift != 3'd3) begin
      fail("track_shift not written");
    end
    register_write_command(12'h005, 32'hcafe_f00d);
    expect_register(12'h005, 32'hcafe_f00d);
    expect_status(4'h1, 12'h013, 4'd1);
    expect_status(4'h1, 12'h038, 4'd1);
    expect_status(4'h1, 12'h400, 4'd1);
    expect_status(4'h2, 12'h000, 4'd1);
    expect_status(4'h2, 12'h019, 4'd1);
    expect_status(4'h2, 12'h040, 4'd1);
    expect_status(4'h0, 12'h000, 4'd1);
    expect_status(4'h5, 12'h000, 4'd1);
    expect_status(4'hf, 12'h000, 4'd1);
    expect_status(4'h3, 12'h401, 4'd1);
    expect_status(4'h4, 12'h800, 4'd1);
    if (write_valid || bank_lock != 4'd0) begin
      fail("rejected command touched the banks");
    end
    $display("registers done, errors %0d", errors);

    // idle gating
    repeat (10) @(negedge clock);
    edges_before = gated_edges;
    repeat (100) @(negedge clock);
    if (gated_edges != edges_before) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges - edges_before));
    end

    // BIST from power-up, then identity until a memory write
    register_write_command(12'h003, 32'h0000_0001);
    expect_register(12'h001, 32'h0000_0001);
    wait_bist_done();
    expect_register(12'h001, 32'h0000_000a);
    for (int bank = 0; bank < 8; bank++) begin
      expect_register(12'h030 + 12'(bank), 32'h0000_0000);
    end
    param_write(10'd6, 32'h1234_5678);
    expect_register(12'h001, 32'h0000_0002);
    $display("first BIST done, errors %0d", errors);

    // line rate with updates
    source_rate = 100.0 / 115.0 / 4.0;
    repeat (200) @(negedge clock);
    start_picks    = picks;
    start_arrivals = arrivals;
    random_updates(2500);
    rate = real'(picks - start_picks) / real'(arrivals - start_arrivals);
    $display("line rate: %0d arrivals %0d picks, ratio %f, peak queue %0d, checked %0d",
             arrivals - start_arrivals, picks - start_picks, rate, queue_peak, checked);
    if (rate < 0.99 || queue_peak > 8) begin
      fail("line rate not sustained");
    end

    // BIST during traffic with a held memory command
    register_write_command(12'h003, 32'h0000_0001);
    expect_register(12'h001, 32'h0000_0001);
    coef_update(10'd517, 64'h0102_0304_0506_0708, 64'h1112_1314_1516_1718);
    if (bist_running) begin
      fail("memory command finished while BIST runs");
    end
    expect_register(12'h001, 32'h0000_0002);
    repeat (300) @(negedge clock);
    random_updates(30);
    $display("BIST in traffic done, peak queue %0d, errors %0d", queue_peak, errors);

    // backlog drains under output credit
    source_rate    = 0.0;
    start_picks    = picks;
    drain_cycles   = 0;
    while ((port_tail[0] != port_head[0] || port_tail[1] != port_head[1] || port_tail[2] != port_head[2])
           && drain_cycles < 10000) begin
      @(negedge clock);
      drain_cycles++;
    end
    rate = real'(picks - start_picks) / real'(drain_cycles);
    $display("backlog: %0d picks in %0d cycles, %f per cycle", picks - start_picks, drain_cycles, rate);
    if (rate < 0.84) begin
      fail("backlog drains too slowly");
    end
    repeat (20) @(negedge clock);
    if (hit_count != 32'(picks)) begin
      fail($sformatf("hit count %0d, picks %0d", hit_count, picks));
    end

    // BIST with two injected faults
    register_write_command(12'h003, 32'h0000_0001);
    wait (u_mbist.element == 3'd1);
    u_bank_array.u_channel_c.g_bank[2].g_param.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37] = 32'h0000_0008;
    u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300] = 64'h8000_0000_0000_0000;
    wait_bist_done();
    expect_register(12'h001, 32'h0000_0006);
    for (int bank = 0; bank < 8; bank++) begin
      expect_register(12'h030 + 12'(bank), bank == 6 ? 32'h8000_0025 : bank == 1 ? 32'h8000_012c : 32'h0);
    end
    $display("fault BIST done, errors %0d", errors);

    // quiesce during a coefficient update: both writes still land
    register_write_command(12'h004, 32'haaaa_aaaa);
    fork
      begin
        command(4'h3, 12'h005, 32'd0, status, result);
      end
      begin
        wait (u_engine.state == 2'd1);
        core_quiesce = 1'b1;
      end
    join_any
    writes_seen = 0;
    repeat (4) begin
      @(negedge clock);
      writes_seen += int'(write_valid);
    end
    if (shadow_coef[1][{8'd1, 1'b0}][63:32] != 32'haaaa_aaaa || u_engine.state != 2'd0 || writes_seen != 2) begin
      fail($sformatf("update not completed under quiesce: %h state %0d", shadow_coef[1][{8'd1, 1'b0}], u_engine.state));
    end
    disable fork;
    reset_n = 1'b0;
    core_quiesce = 1'b0;
    command_valid = 1'b0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    expect_register(12'h004, 32'h0000_0000);
    if (hit_count != 32'd0) begin
      fail("hit count not cleared");
    end

    // quiesce stops the march with enables low
    register_write_command(12'h003, 32'h0000_0001);
    wait (u_mbist.element == 3'd2);
    @(negedge clock);
    core_quiesce = 1'b1;
    @(negedge clock);
    @(negedge clock);
    if (bist_memory_enable) begin
      fail("march continues under quiesce");
    end
    @(negedge clock);
    if (bist_enable) begin
      fail("BIST enable held under quiesce");
    end
    reset_n = 1'b0;
    core_quiesce = 1'b0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    expect_register(12'h001, 32'h0000_0000);

    $display("hits checked %0d, picks %0d, hit_count %0d", checked, picks, hit_count);
    if (checked < 10000) begin
      fail("too few hits checked");
    end
    if (errors == 0) begin
      $display("PASS memory_side_tb");
    end else begin
      $display("FAIL memory_side_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
