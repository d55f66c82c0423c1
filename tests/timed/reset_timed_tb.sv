// -----------------------------------------------------------------------------
// reset_timed_tb.sv    Resets on the timed final netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_timed_tb;

  import twc_reference_pkg::*;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_MIN   = 1000.0;

  // Input windows after the clock edge at the pins
  localparam realtime HIT_DELAY_MIN     = 1.0;
  localparam realtime HIT_DELAY_MAX     = 4.3;
  localparam realtime RING_IN_DELAY     = 20.0;
  localparam realtime CORE_RESET_EARLY  = 4.0;
  localparam realtime CORE_RESET_LATE   = 8.0;

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int RING = 2;

  int unsigned seed = 1;
  string       test_case = "all";
  realtime     core_offset = -1.0;
  int          rounds = 6;

  // ===========================================================================
  // Clocks and chip
  // ===========================================================================

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;

  realtime core_phase;
  realtime link_phase;
  realtime ring_phase;

  function automatic realtime uniform(realtime low, realtime high);
    return low + ($urandom % 100001) * (high - low) / 100000.0;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("core_offset=%f", core_offset));
    void'($value$plusargs("rounds=%d", rounds));
    process::self().srandom(seed);
    core_phase = uniform(20.0, 20.0 + CORE_PERIOD);
    link_phase = uniform(20.0, 20.0 + LINK_PERIOD);
    ring_phase = uniform(20.0, 20.0 + RING_PERIOD);
    $display("case %s seed %0d, clocks start at %0.3f %0.3f %0.3f ns", test_case, seed, core_phase,
             link_phase, ring_phase);
    fork
      run_clock(core_clk, core_phase, CORE_PERIOD);
      run_clock(link_clk, link_phase, LINK_PERIOD);
      run_clock(ring_clk, ring_phase, RING_PERIOD);
    join_none
    #0.001;
    fill_memories();
    fork
      run_traffic();
      run_ring_noise();
    join_none
    run_case();
  end

  task automatic run_clock(ref logic clock, input realtime phase, input realtime period);
    #(phase);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  // Every pad is low from time zero
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] hit_data [3];
  logic [2:0] hit_frame = '0;
  logic       ring_in   = 1'b0;
  wire        ring_out;
  wire [23:0] out_data;
  wire        out_valid;
  wire        out_clk;

  initial
    foreach (hit_data[port])
      hit_data[port] = 8'h00;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // ===========================================================================
  // Failures
  // ===========================================================================

  int errors = 0;
  int reported [string];

  // Each kind of failure is printed five times at most
  function automatic void fail(string kind, string message);
    errors++;
    if (!reported.exists(kind))
      reported[kind] = 0;
    if (reported[kind]++ < 5)
      $display("%0.3f ns: ERROR %s: %s", $realtime, kind, message);
  endfunction

  // ===========================================================================
  // Domain resets
  // ===========================================================================

  wire core_reset_n     = dut.\u_core.u_core_reset.u_bypass.u_cell .X;
  wire receive_reset_n  = dut.\u_core.u_receive_reset.u_bypass.u_cell .X;
  wire transmit_reset_n = dut.\u_core.u_transmit_reset.u_bypass.u_cell .X;
  wire ring_reset_n     = dut.\u_core.u_ring_reset.u_bypass.u_cell .X;

  // Core edges are counted at the pins, where core_rst_n is timed. The link
  // and ring synchronizers are asynchronous to their pads, so their edges
  // are counted at the second stage, from the pad's arrival at the first.
  wire receive_pad  = dut.\u_core.u_receive_reset.u_sync.stage1$_DFF_P_ .D;
  wire transmit_pad = dut.\u_core.u_transmit_reset.u_sync.stage1$_DFF_P_ .D;
  wire ring_pad     = dut.\u_core.u_ring_reset.u_sync.stage1$_DFF_P_ .D;

  int unsigned core_edges;
  int unsigned receive_edges;
  int unsigned transmit_edges;
  int unsigned ring_edges;

  always @(posedge core_clk) core_edges++;
  always @(posedge dut.\u_core.u_receive_reset.u_sync.stage2$_DFF_P_ .CLK) receive_edges++;
  always @(posedge dut.\u_core.u_transmit_reset.u_sync.stage2$_DFF_P_ .CLK) transmit_edges++;
  always @(posedge dut.\u_core.u_ring_reset.u_sync.stage2$_DFF_P_ .CLK) ring_edges++;

  localparam int TRANSMIT = 3;

  function automatic int unsigned edge_count(int sync);
    case (sync)
      CORE:     return core_edges;
      LINK:     return receive_edges;
      TRANSMIT: return transmit_edges;
      default:  return ring_edges;
    endcase
  endfunction

  function automatic string sync_name(int sync);
    return sync == CORE ? "core" : sync == LINK ? "receive" : sync == TRANSMIT ? "transmit" : "ring";
  endfunction

  function automatic string domain_name(int domain);
    return domain == CORE ? "core" : domain == LINK ? "link" : "ring";
  endfunction

  // Returns the number of the last pin edge before the domain reset reaches
  // value, counted from the pad change, or -1 after 20 edges.
  task automatic wait_edges(int domain, int count);
    case (domain)
      CORE:    repeat (count) @(posedge core_clk);
      LINK:    repeat (count) @(posedge link_clk);
      default: repeat (count) @(posedge ring_clk);
    endcase
  endtask

  // Counts the edges from the pad's arrival to the change of the domain
  // reset, or returns -1 after 20 edges. The outer fork keeps disable fork
  // away from the caller's other processes.
  task automatic edges_to_reset(int sync, logic value, output int edges);
    int unsigned start;
    edges = -1;
    case (sync)
      CORE:     ;
      LINK:     wait (receive_pad === value);
      TRANSMIT: wait (transmit_pad === value);
      default:  wait (ring_pad === value);
    endcase
    start = edge_count(sync);
    fork
      begin
        fork
          begin
            case (sync)
              CORE:     wait (core_reset_n === value);
              LINK:     wait (receive_reset_n === value);
              TRANSMIT: wait (transmit_reset_n === value);
              default:  wait (ring_reset_n === value);
            endcase
            edges = edge_count(sync) - start;
          end
          #(20.0 * (sync == CORE ? CORE_PERIOD : sync == RING ? RING_PERIOD : LINK_PERIOD));
        join_any
        disable fork;
      end
    join
  endtask

  // ===========================================================================
  // Pads
  // ===========================================================================

  bit      in_reset [3];
  realtime pad_rise [3];
  realtime pad_fall [3];
  int      release_edges [4][int];
  int      assert_edges [4][int];

  // core_rst_n is an input of core_clk and changes inside its window
  task automatic drive_core_pad(logic value);
    realtime offset;
    offset = core_offset >= 0.0 ? core_offset : uniform(CORE_RESET_EARLY, CORE_RESET_LATE);
    @(posedge core_clk);
    #(offset);
    core_rst_n = value;
    if (value)
      pad_rise[CORE] = $realtime;
    else
      pad_fall[CORE] = $realtime;
    $display("%0.3f ns: core_rst_n %b, %0.3f ns after a core_clk edge", $realtime, value, offset);
  endtask

  task automatic drive_pad(int domain, logic value);
    case (domain)
      CORE: begin
        drive_core_pad(value);
        return;
      end
      LINK:    link_rst_n = value;
      default: ring_rst_n = value;
    endcase
    if (value)
      pad_rise[domain] = $realtime;
    else
      pad_fall[domain] = $realtime;
  endtask

  // Assertion and release are counted in edges at each synchronizer of the
  // domain: the first edge for the assertion and the second or third for
  // the release, and for the core the first or second pin edge after the
  // fall and the fourth after the rise. A link or ring pad that falls
  // within the clear delay of the first stage before an edge reaches the
  // second stage after it, so the second edge is also accepted there and
  // counted apart.
  function automatic void count_edges(int sync, bit release_edge, int edges);
    int low  = release_edge ? (sync == CORE ? 4 : 2) : 1;
    int high = release_edge ? (sync == CORE ? 4 : 3) : 2;
    if (release_edge)
      release_edges[sync][edges] = release_edges[sync].exists(edges) ? release_edges[sync][edges] + 1 : 1;
    else
      assert_edges[sync][edges] = assert_edges[sync].exists(edges) ? assert_edges[sync][edges] + 1 : 1;
    if (edges < low || edges > high)
      fail(release_edge ? "reset release" : "reset assertion",
           $sformatf("%s reset changes at edge %0d, expected %0d to %0d", sync_name(sync), edges, low, high));
  endfunction

  task automatic check_sync(int sync, logic value);
    int edges;
    edges_to_reset(sync, value, edges);
    count_edges(sync, value, edges);
  endtask

  task automatic check_domain(int domain, logic value);
    if (domain == LINK)
      fork
        check_sync(LINK, value);
        check_sync(TRANSMIT, value);
      join
    else
      check_sync(domain, value);
  endtask

  task automatic reset_domain(int domain, realtime length);
    drive_pad(domain, 1'b0);
    fork
      begin
        wait_edges(domain, 3);
        in_reset[domain] = pad_fall[domain] > pad_rise[domain];
      end
      check_domain(domain, 1'b0);
    join_none
    #(length);
    drive_pad(domain, 1'b1);
    in_reset[domain] = 1'b0;
    check_domain(domain, 1'b1);
    $display("%0.3f ns: %s reset released", $realtime, domain_name(domain));
  endtask

  // Pads that are low from time zero
  task automatic power_up_release(bit [2:0] domains);
    #(RESET_MIN);
    if (domains[LINK])
      drive_pad(LINK, 1'b1);
    if (domains[RING])
      drive_pad(RING, 1'b1);
    if (domains[CORE])
      drive_core_pad(1'b1);
  endtask

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // out_data and out_valid are read at the out_clk rising edge, where the
  // receiver captures them, and ring_out at the ring edge after its launch.
  bit          outputs_known = 1'b0;
  bit          strict_words  = 1'b0;
  logic [23:0] expected_words [$];
  int          words_seen;

  always @(posedge out_clk) begin
    if (outputs_known && ($isunknown(out_valid) || $isunknown(out_data)))
      fail("unknown output", $sformatf("out_valid %b out_data %h", out_valid, out_data));
    else if (out_valid === 1'b1) begin
      int found [$];
      words_seen++;
      found = expected_words.find_first_index(word) with (word === out_data);
      if (found.size() > 0) begin
        $display("%0.3f ns: word %h as expected", $realtime, out_data);
        expected_words.delete(found[0]);
      end
      else if (strict_words)
        fail("unexpected word", $sformatf("out_data %h not among %0d expected words", out_data,
                                          expected_words.size()));
    end
  end

  always @(out_clk or ring_out)
    if (outputs_known && ($isunknown(out_clk) || $isunknown(ring_out)))
      fail("unknown output", $sformatf("out_clk %b ring_out %b", out_clk, ring_out));

  // A domain in reset drives its outputs to rest

  always @(posedge out_clk)
    if (in_reset[LINK] && (out_valid !== 1'b0 || out_data !== '0))
      fail("output in link reset", $sformatf("out_valid %b out_data %h", out_valid, out_data));

  always @(posedge ring_clk)
    if (in_reset[RING] && ring_out !== 1'b0)
      fail("output in ring reset", $sformatf("ring_out %b", ring_out));

  // ===========================================================================
  // Memories
  // ===========================================================================

  // The macros' models start unknown, so every word and output register is
  // filled from the seed at time zero. Before a checked hit its channel's words are placed
  // directly in the models, because a load over the 10 MHz ring takes some
  // 60 us a channel.
  `define SRAM_MODEL .i_SRAM_1P_behavioral_bm_bist.memory
  `define SRAM_OUTPUT .i_SRAM_1P_behavioral_bm_bist.dr_r

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void write_coef(int bank, int address, logic [63:0] word);
    case (bank)
      0: dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro `SRAM_MODEL[address] = word;
      1: dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro `SRAM_MODEL[address] = word;
      2: dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro `SRAM_MODEL[address] = word;
      3: dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro `SRAM_MODEL[address] = word;
    endcase
  endfunction

  function automatic void write_param(int bank, int address, logic [31:0] word);
    case (bank)
      0: dut.\u_core.u_bank_array.u_channel_c.g_bank[0].g_param.u_sram.u_macro `SRAM_MODEL[address] = word;
      1: dut.\u_core.u_bank_array.u_channel_c.g_bank[1].g_param.u_sram.u_macro `SRAM_MODEL[address] = word;
      2: dut.\u_core.u_bank_array.u_channel_c.g_bank[2].g_param.u_sram.u_macro `SRAM_MODEL[address] = word;
      3: dut.\u_core.u_bank_array.u_channel_c.g_bank[3].g_param.u_sram.u_macro `SRAM_MODEL[address] = word;
    endcase
  endfunction

  function automatic void fill_memories();
    dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro `SRAM_OUTPUT = random_word();
    dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro `SRAM_OUTPUT = random_word();
    dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro `SRAM_OUTPUT = random_word();
    dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro `SRAM_OUTPUT = random_word();
    dut.\u_core.u_bank_array.u_channel_c.g_bank[0].g_param.u_sram.u_macro `SRAM_OUTPUT = $urandom;
    dut.\u_core.u_bank_array.u_channel_c.g_bank[1].g_param.u_sram.u_macro `SRAM_OUTPUT = $urandom;
    dut.\u_core.u_bank_array.u_channel_c.g_bank[2].g_param.u_sram.u_macro `SRAM_OUTPUT = $urandom;
    dut.\u_core.u_bank_array.u_channel_c.g_bank[3].g_param.u_sram.u_macro `SRAM_OUTPUT = $urandom;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++)
        write_coef(bank, address, random_word());
      for (int address = 0; address < 256; address++)
        write_param(bank, address, $urandom);
    end
  endfunction

  // ===========================================================================
  // Hits
  // ===========================================================================

  twc_model model = new();

  // Phases are zero only after a core reset with no reference hit since.
  // Elsewhere the checked channels get gain zero.
  bit phases_cleared;

  // Places random words for the channel and returns its expected output
  function automatic logic [23:0] prepare_hit(logic [31:0] hit);
    logic [9:0]  channel = hit_channel(hit);
    logic [63:0] coef_pair [2];
    logic [31:0] param;

    foreach (coef_pair[segment]) begin
      coef_pair[segment] = random_word();
      write_coef(channel[1:0], {channel[9:2], 1'(segment)}, coef_pair[segment]);
    end
    param = make_param(16'($urandom), phases_cleared ? 11'($urandom) : 11'h0, 4'($urandom), 1'b0);
    write_param(channel[1:0], channel[9:2], param);
    model.reset();
    return model.predict(hit, coef_pair, param);
  endfunction

  // Beats change inside the input window after the link edge. Each call
  // starts just after an edge and ends on one.
  task automatic send_beats(bit [2:0] ports, logic [31:0] hits [3]);
    for (int beat = 0; beat < 4; beat++) begin
      #(uniform(HIT_DELAY_MIN, HIT_DELAY_MAX));
      for (int port = 0; port < 3; port++)
        if (ports[port]) begin
          hit_frame[port] = beat == 0;
          hit_data[port]  = hits[port][31 - 8 * beat -: 8];
        end
      @(posedge link_clk);
    end
  endtask

  task automatic end_beats();
    #(uniform(HIT_DELAY_MIN, HIT_DELAY_MAX));
    hit_frame = '0;
  endtask

  // One checked hit a port, on three channels of different banks, with its
  // first beat sampled at the eighth link edge from now. Every word must
  // arrive within 40 link cycles.
  task automatic first_hits(string rule);
    logic [31:0] hits [3];
    int          first_bank = $urandom % 4;

    foreach (hits[port]) begin
      logic [9:0] channel = {8'($urandom), 2'(first_bank + port)};
      hits[port] = make_hit(channel, 13'($urandom), 9'($urandom));
      expected_words.push_back(prepare_hit(hits[port]));
    end
    repeat (7)
      @(posedge link_clk);
    send_beats(3'b111, hits);
    end_beats();
    repeat (40) begin
      @(posedge link_clk);
      if (expected_words.size() == 0)
        break;
    end
    if (expected_words.size() != 0)
      fail("first access", $sformatf("%0d of 3 hits %s missing at out_data, first %h", expected_words.size(),
                                     rule, expected_words[0]));
    else
      $display("%0.3f ns: 3 hits %s corrected as specified", $realtime, rule);
    expected_words.delete();
  endtask

  // Back-to-back hits on every port until stopped
  bit traffic_on = 1'b0;
  int traffic_sent [3];

  task automatic run_traffic();
    logic [31:0] hits [3];
    forever begin
      wait (traffic_on);
      @(posedge link_clk);
      while (traffic_on) begin
        foreach (hits[port]) begin
          hits[port] = $urandom;
          traffic_sent[port]++;
        end
        send_beats(3'b111, hits);
      end
      end_beats();
    end
  endtask

  // ===========================================================================
  // Ring host
  // ===========================================================================

  // ring_in changes inside its window after the ring edge. The response
  // bits are read at the rising edge after the one that launched them.
  task automatic ring_command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                              output logic [3:0] status, output logic [31:0] value);
    logic [48:0] frame = {1'b1, opcode, address, data};
    logic [35:0] response;
    int          waited = 0;

    for (int i = 48; i >= 0; i--) begin
      #(RING_IN_DELAY);
      ring_in = frame[i];
      @(posedge ring_clk);
    end
    #(RING_IN_DELAY);
    ring_in = 1'b0;

    do begin
      @(posedge ring_clk);
      if (++waited > 300) begin
        fail("ring", $sformatf("no response to opcode %h at %03h", opcode, address));
        status = 'x;
        value  = 'x;
        return;
      end
    end while (ring_out !== 1'b1);
    for (int i = 35; i >= 0; i--) begin
      @(posedge ring_clk);
      response[i] = ring_out;
    end
    {status, value} = response;
  endtask

  // A command that starts at ring edge n of a count begins one edge earlier
  task automatic wait_ring_edge(int number);
    repeat (number - 1)
      @(posedge ring_clk);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name,
                                 bit abort_allowed = 1'b0);
    logic [3:0]  status;
    logic [31:0] value;
    ring_command(OP_READ, address, 32'h0, status, value);
    if (abort_allowed && status === STATUS_ABORTED) begin
      $display("%0.3f ns: %s read aborted while the mailbox clears, read again", $realtime, name);
      ring_command(OP_READ, address, 32'h0, status, value);
    end
    if (status !== STATUS_DONE || value !== expected)
      fail("register", $sformatf("%s reads status %h data %h, expected status 0 data %h", name, status,
                                 value, expected));
    else
      $display("%0.3f ns: %s = %h", $realtime, name, value);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string name);
    logic [3:0]  status;
    logic [31:0] value;
    ring_command(OP_WRITE, address, data, status, value);
    if (status !== STATUS_DONE)
      fail("register", $sformatf("%s write of %h returns status %h", name, data, status));
    else
      $display("%0.3f ns: %s <= %h", $realtime, name, data);
  endtask

  // The ring sends a WRITE of CONTROL while its domain is in reset
  bit ring_noise = 1'b0;

  task automatic run_ring_noise();
    logic [48:0] frame = {1'b1, OP_WRITE, REG_CONTROL, 32'h1};
    forever begin
      wait (ring_noise);
      for (int i = 48; i >= 0 && ring_noise; i--) begin
        @(posedge ring_clk);
        #(RING_IN_DELAY);
        ring_in = frame[i];
      end
      @(posedge ring_clk);
      #(RING_IN_DELAY);
      ring_in = 1'b0;
    end
  endtask

  // ===========================================================================
  // Minimum-length resets
  // ===========================================================================

  // Every pad is low from time zero for the minimum length. The cell
  // models turn the random start of most flops unknown while the reset and
  // clock nets settle at time zero, so this case starts from unknown values.
  task automatic case_all();
    power_up_release(3'b111);
    phases_cleared = 1'b1;
    outputs_known  = 1'b1;
    strict_words   = 1'b1;
    fork
      first_hits("at the eighth link edge after the last release");
      begin
        wait_ring_edge(40);
        expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL at the 40th ring edge");
        expect_register(REG_HIT_COUNT, 3, "HIT_COUNT");
      end
    join
  endtask

  // One domain is reset alone after the power-up reset, in mid-traffic for
  // the core and link domains. An unknown domain left out of the power-up
  // reset would pass unknown values into the shared blocks of the others,
  // where no later reset of its own clears them in simulation.
  task automatic case_alone(int domain);
    logic [2:0] control;

    power_up_release(3'b111);
    outputs_known = 1'b1;
    control = 3'($urandom_range(5, 11));
    if (domain != LINK) begin
      wait_ring_edge(40);
      write_register(REG_CONTROL, control, "CONTROL");
    end
    traffic_on = domain != RING;
    #(uniform(300.0, 800.0));

    fork
      reset_domain(domain, RESET_MIN);
      begin
        #(300.0);
        strict_words = 1'b1;
        ring_noise   = domain == RING;
        #(RESET_MIN - 500.0);
        traffic_on = 1'b0;
        ring_noise = 1'b0;
      end
    join
    phases_cleared = domain == CORE;

    case (domain)
      CORE:
        fork
          first_hits("at the eighth link edge after core_rst_n rises");
          begin
            wait_ring_edge(40);
            expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL at the 40th ring edge");
            expect_register(REG_HIT_COUNT, 3, "HIT_COUNT");
          end
        join
      LINK:
        fork
          first_hits("at the eighth link edge after link_rst_n rises");
          expect_register(REG_RX_DROPPED + 1, 0, "RX_DROPPED1");
        join
      default: begin
        wait_ring_edge(4);
        expect_register(REG_ID, ID_VALUE, "ID at the fourth ring edge", 1'b1);
        expect_register(REG_CONTROL, control, "CONTROL");
      end
    endcase
  endtask

  // ===========================================================================
  // Core reset at the ends of its window
  // ===========================================================================

  // Traffic runs when core_rst_n falls and through the reset, whose hits
  // are refused. Only the hits sent after the release may leave, and
  // HIT_COUNT then counts them alone.
  task automatic case_window();
    if (core_offset < 0.0)
      core_offset = CORE_RESET_EARLY;
    power_up_release(3'b111);
    outputs_known  = 1'b1;
    traffic_on     = 1'b1;
    #(600.0);

    fork
      reset_domain(CORE, RESET_MIN);
      begin
        #(300.0);
        strict_words = 1'b1;
        #(RESET_MIN - 500.0);
        traffic_on = 1'b0;
      end
    join
    phases_cleared = 1'b1;
    fork
      first_hits("at the eighth link edge after core_rst_n rises");
      begin
        wait_ring_edge(40);
        expect_register(REG_HIT_COUNT, 3, "HIT_COUNT at the 40th ring edge");
      end
    join
  endtask

  // ===========================================================================
  // Link and ring resets at random phases
  // ===========================================================================

  // Both pads fall and rise at random times, so at random phases of their
  // clocks, and the two domains are tested side by side.
  task automatic case_phases();
    power_up_release(3'b111);
    outputs_known = 1'b1;
    strict_words  = 1'b1;
    #(500.0);
    fork
      for (int round = 0; round < rounds; round++) begin
        #(uniform(50.0, 50.0 + LINK_PERIOD));
        reset_domain(LINK, RESET_MIN + uniform(0.0, LINK_PERIOD));
        first_hits($sformatf("at the eighth link edge after link_rst_n rises, round %0d", round));
      end
      for (int round = 0; round < (rounds + 2) / 3; round++) begin
        #(uniform(50.0, 50.0 + RING_PERIOD));
        reset_domain(RING, RESET_MIN + uniform(0.0, RING_PERIOD));
        wait_ring_edge(4);
        expect_register(REG_ID, ID_VALUE, $sformatf("ID at the fourth ring edge, round %0d", round), 1'b1);
      end
    join
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic string histogram(int counts [int]);
    string text = "";
    foreach (counts[edges])
      text = {text, $sformatf(" %0d at edge %0d", counts[edges], edges)};
    return text;
  endfunction

  task automatic finish();
    for (int sync = 0; sync < 4; sync++)
      if (release_edges[sync].size() > 0)
        $display("%s reset: asserted%s, released%s", sync_name(sync), histogram(assert_edges[sync]),
                 histogram(release_edges[sync]));
    $display("%0d words at out_data, traffic %0d %0d %0d hits", words_seen, traffic_sent[0], traffic_sent[1],
             traffic_sent[2]);
    if (errors == 0)
      $display("RESET TIMED PASS");
    else begin
      $display("RESET TIMED FAIL %0d errors", errors);
      $error("reset_timed_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic run_case();
    case (test_case)
      "all":    case_all();
      "core":   case_alone(CORE);
      "link":   case_alone(LINK);
      "ring":   case_alone(RING);
      "window": case_window();
      "phases": case_phases();
      default:  fail("setup", $sformatf("unknown case '%s'", test_case));
    endcase
    #(200.0);
    finish();
  endtask

  initial begin
    #(200000.0);
    fail("watchdog", "no end within 200 us");
    finish();
  end

endmodule
