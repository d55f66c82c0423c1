// -----------------------------------------------------------------------------
// gate_tb.sv    Reset state and memory BIST on the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_MIN   = 1000.0;

  localparam logic [3:0]  OP_READ          = 4'h1;
  localparam logic [3:0]  OP_WRITE         = 4'h2;
  localparam logic [3:0]  STATUS_DONE      = 4'h0;
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h001;
  localparam logic [11:0] REG_CONTROL      = 12'h002;
  localparam logic [11:0] REG_BIST_START   = 12'h003;
  localparam logic [11:0] REG_COEF_STAGE0  = 12'h004;
  localparam logic [11:0] REG_RX_MALFORMED0 = 12'h010;
  localparam logic [11:0] REG_RX_DROPPED0  = 12'h014;
  localparam logic [11:0] REG_OUT_DROPPED  = 12'h018;
  localparam logic [11:0] REG_HIT_COUNT    = 12'h019;
  localparam logic [11:0] REG_PHASE0       = 12'h020;
  localparam logic [11:0] REG_BIST_RESULT0 = 12'h030;
  localparam logic [31:0] ID_VALUE         = 32'h5457_4301;

  // STATUS bits
  localparam int BIST_RUNNING = 0;
  localparam int BIST_DONE    = 1;
  localparam int BIST_FAILED  = 2;
  localparam int IDENTITY     = 3;

  // ===========================================================================
  // Clocks and chip
  // ===========================================================================

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #3.0;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #7.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in    = 1'b0;
  wire         ring_out;
  wire  [23:0] out_data;
  wire         out_valid;
  wire         out_clk;

  banyoles_twc dut (
    .hit0_data  (8'h00),
    .hit1_data  (8'h00),
    .hit2_data  (8'h00),
    .hit0_frame (1'b0),
    .hit1_frame (1'b0),
    .hit2_frame (1'b0),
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

  int errors = 0;

  function automatic void fail(string message);
    $error("%0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  // ===========================================================================
  // Reset sequence
  // ===========================================================================

  // Every reset is low from power-up for the minimum length with all clocks
  // running. core_rst_n rises 1 ns after a core clock edge.
  realtime core_release;

  task automatic reset_chip();
    #(RESET_MIN + 5.0);
    ring_rst_n = 1'b1;
    link_rst_n = 1'b1;
    @(posedge core_clk);
    #1.0;
    core_rst_n   = 1'b1;
    core_release = $realtime;
  endtask

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // out_data is reset and holds its last word between hits, so it must be
  // known whenever out_valid is low.
  bit checking = 1'b0;
  int unknown_seen = 0;

  always @(checking or out_valid or out_clk or ring_out or out_data) begin
    if (checking) begin
      if ($isunknown(out_valid) || $isunknown(out_clk) || $isunknown(ring_out) ||
          (out_valid === 1'b0 && $isunknown(out_data))) begin
        if (unknown_seen < 10)
          fail($sformatf("unknown output: out_valid %b out_clk %b ring_out %b out_data %h",
                         out_valid, out_clk, ring_out, out_data));
        unknown_seen++;
      end
    end
  end

  // ===========================================================================
  // Ring host
  // ===========================================================================

  // ring_in changes and ring_out is read at the falling edge, half a ring
  // period from the rising edge that samples or launches them.
  task automatic ring_command(input logic [3:0] opcode, input logic [11:0] address,
                              input logic [31:0] data, output logic [3:0] status,
                              output logic [31:0] value);
    logic [48:0] frame = {1'b1, opcode, address, data};
    logic [35:0] response;
    int          wait_cycles = 0;

    for (int i = 48; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;

    while (ring_out !== 1'b1) begin
      @(negedge ring_clk);
      if (++wait_cycles > 200) begin
        fail($sformatf("no response to opcode %h at %03h", opcode, address));
        status = 4'hx;
        value  = 'x;
        return;
      end
    end
    for (int i = 35; i >= 0; i--) begin
      @(negedge ring_clk);
      response[i] = ring_out;
    end
    {status, value} = response;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [3:0]  status;
    logic [31:0] value;
    ring_command(OP_READ, address, 32'h0, status, value);
    if (status !== STATUS_DONE || value !== expected)
      fail($sformatf("%s reads status %h data %h, expected status 0 data %h", name, status, value, expected));
    else
      $display("%s = %h", name, value);
  endtask

  // A command frame may start at the 40th ring edge after the core reset
  task automatic wait_first_command();
    wait (core_release > 0.0);
    repeat (40) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Every readable register is read once, so that its reset value also
  // crosses ring_out.
  task automatic test_reset_state();
    reset_chip();
    checking = 1'b1;
    wait_first_command();
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    expect_read(REG_CONTROL, 32'h4, "CONTROL");
    for (int i = 0; i < 4; i++)
      expect_read(REG_COEF_STAGE0 + 12'(i), 32'h0, $sformatf("COEF_STAGE%0d", i));
    for (int p = 0; p < 3; p++) begin
      expect_read(REG_RX_MALFORMED0 + 12'(p), 32'h0, $sformatf("RX_MALFORMED%0d", p));
      expect_read(REG_RX_DROPPED0 + 12'(p), 32'h0, $sformatf("RX_DROPPED%0d", p));
    end
    expect_read(REG_OUT_DROPPED, 32'h0, "OUT_DROPPED");
    expect_read(REG_HIT_COUNT, 32'h0, "HIT_COUNT");
    for (int g = 0; g < 16; g++)
      expect_read(REG_PHASE0 + 12'(g), 32'h0, $sformatf("PHASE%0d", g));
    for (int bank = 0; bank < 8; bank++)
      expect_read(REG_BIST_RESULT0 + 12'(bank), 32'h0, $sformatf("BIST_RESULT%0d", bank));
    #(2000.0);
  endtask

  task automatic test_bist();
    logic [3:0]  status;
    logic [31:0] value;
    realtime     started;

    reset_chip();
    checking = 1'b1;
    wait_first_command();

    ring_command(OP_WRITE, REG_BIST_START, 32'h1, status, value);
    if (status !== STATUS_DONE)
      fail($sformatf("BIST_START write returns status %h", status));
    started = $realtime;

    // The march takes 4,608 core cycles, so polling starts near its end
    #(4000.0 * CORE_PERIOD);
    do begin
      ring_command(OP_READ, REG_STATUS, 32'h0, status, value);
      if (status !== STATUS_DONE)
        fail($sformatf("STATUS read returns status %h", status));
    end while (value[BIST_DONE] !== 1'b1 && $realtime - started < 200000.0 && errors == 0);

    if (value[BIST_DONE] !== 1'b1) begin
      fail($sformatf("BIST does not end, STATUS %h", value));
      return;
    end
    $display("BIST ended within %0.1f us, STATUS %h", ($realtime - started) / 1000.0, value);
    if (value[BIST_RUNNING] !== 1'b0 || value[BIST_FAILED] !== 1'b0 || value[IDENTITY] !== 1'b1)
      fail($sformatf("STATUS after BIST is %h, expected running 0, failed 0 and identity 1", value));

    for (int bank = 0; bank < 8; bank++)
      expect_read(REG_BIST_RESULT0 + 12'(bank), 32'h0, $sformatf("BIST_RESULT%0d", bank));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "";

    case (test)
      "reset_state": test_reset_state();
      "bist":        test_bist();
      default:       fail($sformatf("unknown test '%s'", test));
    endcase

    if (errors == 0)
      $display("GATE %s PASS", test);
    else
      $display("GATE %s FAIL %0d errors", test, errors);
    $finish;
  end

  initial begin
    #(400000.0);
    fail("watchdog");
    $display("GATE FAIL watchdog");
    $finish;
  end

endmodule
