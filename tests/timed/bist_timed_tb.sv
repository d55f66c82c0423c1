// -----------------------------------------------------------------------------
// bist_timed_tb.sv    Memory BIST on the timed netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module bist_timed_tb;

  localparam realtime LINK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_MIN   = 1000.0;

  // Pin timing against the clock at its pin
  localparam realtime CORE_RESET_DELAY = 6.0;
  localparam realtime LINK_RESET_DELAY = 5.0;
  localparam realtime RING_RESET_DELAY = 50.0;
  localparam realtime RING_IN_DELAY    = 20.0;
  localparam realtime RING_OUT_VALID   = 55.0;
  localparam realtime RING_OUT_SAMPLE  = 90.0;

  localparam logic [3:0]  OP_READ          = 4'h1;
  localparam logic [3:0]  OP_WRITE         = 4'h2;
  localparam logic [3:0]  STATUS_DONE      = 4'h0;
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h001;
  localparam logic [11:0] REG_BIST_START   = 12'h003;
  localparam logic [11:0] REG_BIST_RESULT0 = 12'h030;
  localparam logic [31:0] ID_VALUE         = 32'h5457_4301;

  // STATUS values
  localparam logic [31:0] STATUS_IDLE    = 32'h0;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_PASSED  = 32'ha;

  localparam int MACROS       = 8;
  localparam int MARCH_CYCLES = 512 + 4 * 1024;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // core_clk and link_clk run at a quarter of their rate for the first 400 ns
  // of reset. Every flop starts unknown, and at full rate the clears of the
  // first reset edges reach unreset flops inside the setup window of the next
  // edge. Those checks would come from the unknown start alone.
  localparam realtime STARTUP = 400.0;

  realtime core_period = 8.695;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;

  // The first edges wait until the static pins have passed the input pads
  // and the test clear gates. Earlier edges find RESET_B of the unreset flops
  // still rising from unknown, inside their recovery window.
  initial begin
    realtime period;
    if ($value$plusargs("core_period=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    #21.3;
    forever begin
      period = $realtime < STARTUP ? 4.0 * core_period : core_period;
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    realtime period;
    #23.0;
    forever begin
      period = $realtime < STARTUP ? 4.0 * LINK_PERIOD : LINK_PERIOD;
      link_clk = 1'b1;
      #(period / 2.0);
      link_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    #27.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Chip
  // ===========================================================================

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
    $error("%0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // ===========================================================================
  // Macro pins
  // ===========================================================================

  // Taken at the macro ports, after the wire delays. The parameter banks are
  // widened to the coefficient banks' 64 bits by repeating their word.
  wire [MACROS-1:0] macro_clock;
  wire [MACROS-1:0] macro_enable;
  wire [MACROS-1:0] macro_bist_enable;
  wire [MACROS-1:0] macro_bist_memory_enable;
  wire [MACROS-1:0] macro_bist_write;
  wire [MACROS-1:0] macro_bist_read;
  wire [8:0]        macro_bist_address [MACROS];
  wire [63:0]       macro_bist_data    [MACROS];
  wire [63:0]       macro_bist_mask    [MACROS];

`define TAP_COEF(index, path) \
  assign macro_clock[index]              = path .A_CLK; \
  assign macro_enable[index]             = path .A_MEN; \
  assign macro_bist_enable[index]        = path .A_BIST_EN; \
  assign macro_bist_memory_enable[index] = path .A_BIST_MEN; \
  assign macro_bist_write[index]         = path .A_BIST_WEN; \
  assign macro_bist_read[index]          = path .A_BIST_REN; \
  assign macro_bist_address[index]       = path .A_BIST_ADDR; \
  assign macro_bist_data[index]          = path .A_BIST_DIN; \
  assign macro_bist_mask[index]          = path .A_BIST_BM;

`define TAP_PARAM(index, path) \
  assign macro_clock[index]              = path .A_CLK; \
  assign macro_enable[index]             = path .A_MEN; \
  assign macro_bist_enable[index]        = path .A_BIST_EN; \
  assign macro_bist_memory_enable[index] = path .A_BIST_MEN; \
  assign macro_bist_write[index]         = path .A_BIST_WEN; \
  assign macro_bist_read[index]          = path .A_BIST_REN; \
  assign macro_bist_address[index]       = {1'b0, path .A_BIST_ADDR}; \
  assign macro_bist_data[index]          = {2{path .A_BIST_DIN}}; \
  assign macro_bist_mask[index]          = {2{path .A_BIST_BM}};

  `TAP_COEF(0, dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro )
  `TAP_COEF(1, dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro )
  `TAP_COEF(2, dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro )
  `TAP_COEF(3, dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro )
  `TAP_PARAM(4, dut.\u_core.u_bank_array.u_channel_c.g_bank[0].g_param.u_sram.u_macro )
  `TAP_PARAM(5, dut.\u_core.u_bank_array.u_channel_c.g_bank[1].g_param.u_sram.u_macro )
  `TAP_PARAM(6, dut.\u_core.u_bank_array.u_channel_c.g_bank[2].g_param.u_sram.u_macro )
  `TAP_PARAM(7, dut.\u_core.u_bank_array.u_channel_c.g_bank[3].g_param.u_sram.u_macro )

`undef TAP_COEF
`undef TAP_PARAM

  // ===========================================================================
  // A_BIST_EN window and march accesses
  // ===========================================================================

  localparam string MACRO_NAME [MACROS] = '{"coef0", "coef1", "coef2", "coef3",
                                            "param0", "param1", "param2", "param3"};
  localparam int    MACRO_DEPTH [MACROS] = '{512, 512, 512, 512, 256, 256, 256, 256};

  bit      monitoring = 1'b0;
  real     setup_limit [MACROS];
  real     hold_limit  [MACROS];
  int      enable_changes [MACROS];
  int      setup_measured [MACROS];
  int      hold_measured  [MACROS];
  realtime setup_margin [MACROS];
  realtime hold_margin  [MACROS];
  int      functional_accesses [MACROS];
  int      march_writes [MACROS];
  int      march_reads  [MACROS];
  int      ones_written [MACROS];
  int      pin_errors   [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    realtime last_enabled_edge = -1.0;
    realtime last_change       = -1.0;
    bit      change_pending    = 1'b0;
    int      address_writes [512];
    int      address_reads  [512];

    function automatic void pin_fail(string message);
      if (pin_errors[m] < 10)
        fail($sformatf("%s: %s", MACRO_NAME[m], message));
      else
        errors++;
      pin_errors[m]++;
    endfunction

    // A change of A_BIST_EN is timed against the edges around it at which
    // either port of the macro is enabled.
    always @(macro_bist_enable[m]) begin
      realtime margin;
      if (monitoring) begin
        enable_changes[m]++;
        if ($isunknown(macro_bist_enable[m]))
          pin_fail("A_BIST_EN is unknown");
        if (last_enabled_edge >= 0.0) begin
          margin = $realtime - last_enabled_edge - hold_limit[m];
          hold_measured[m]++;
          if (margin < hold_margin[m])
            hold_margin[m] = margin;
          if (margin < 0.0)
            pin_fail($sformatf("A_BIST_EN changes %0.3f ns after the enabled edge at %0.3f ns, hold limit %0.3f ns",
                               $realtime - last_enabled_edge, last_enabled_edge, hold_limit[m]));
        end
        change_pending = 1'b1;
        last_change    = $realtime;
      end
    end

    always @(posedge macro_clock[m]) begin
      realtime margin;
      if (monitoring) begin
        if ($isunknown({macro_enable[m], macro_bist_enable[m], macro_bist_memory_enable[m]}))
          pin_fail($sformatf("unknown enable at A_CLK: A_MEN %b A_BIST_EN %b A_BIST_MEN %b",
                             macro_enable[m], macro_bist_enable[m], macro_bist_memory_enable[m]));

        // An unknown enable counts as high
        if (macro_enable[m] !== 1'b0 || macro_bist_memory_enable[m] !== 1'b0) begin
          if (change_pending) begin
            margin = $realtime - last_change - setup_limit[m];
            setup_measured[m]++;
            if (margin < setup_margin[m])
              setup_margin[m] = margin;
            if (margin < 0.0)
              pin_fail($sformatf("A_BIST_EN changed %0.3f ns before this enabled edge, setup limit %0.3f ns",
                                 $realtime - last_change, setup_limit[m]));
            change_pending = 1'b0;
          end
          last_enabled_edge = $realtime;
        end

        // No hit or update reaches the banks in this run
        if (macro_enable[m] === 1'b1) begin
          functional_accesses[m]++;
          if (functional_accesses[m] == 1)
            pin_fail("A_MEN is high although no hit or update was sent");
        end

        if (macro_bist_enable[m] === 1'b1 && macro_bist_memory_enable[m] === 1'b1) begin
          if ($isunknown({macro_bist_write[m], macro_bist_read[m], macro_bist_address[m]}) ||
              macro_bist_write[m] === macro_bist_read[m])
            pin_fail($sformatf("march access with A_BIST_WEN %b A_BIST_REN %b A_BIST_ADDR %h",
                               macro_bist_write[m], macro_bist_read[m], macro_bist_address[m]));
          else if (macro_bist_address[m] >= MACRO_DEPTH[m])
            pin_fail($sformatf("march address %0d outside the bank", macro_bist_address[m]));
          else if (macro_bist_write[m]) begin
            march_writes[m]++;
            address_writes[macro_bist_address[m]]++;
            if (macro_bist_mask[m] !== '1)
              pin_fail($sformatf("march write with A_BIST_BM %h", macro_bist_mask[m]));
            if (macro_bist_data[m] === '1)
              ones_written[m]++;
            else if (macro_bist_data[m] !== '0)
              pin_fail($sformatf("march write of %h", macro_bist_data[m]));
          end else begin
            march_reads[m]++;
            address_reads[macro_bist_address[m]]++;
          end
        end
      end
    end

    // The march writes every address five times and reads it four times
    function automatic void check_march();
      int depth = MACRO_DEPTH[m];
      int wrong = 0;
      for (int a = 0; a < depth; a++)
        if (address_writes[a] != 5 || address_reads[a] != 4) begin
          if (wrong == 0)
            fail($sformatf("%s: address %0d was written %0d and read %0d times, expected 5 and 4",
                           MACRO_NAME[m], a, address_writes[a], address_reads[a]));
          wrong++;
        end
      if (wrong > 1)
        fail($sformatf("%s: %0d addresses in all miss the march", MACRO_NAME[m], wrong));
      if (march_writes[m] != 5 * depth || march_reads[m] != 4 * depth || ones_written[m] != 2 * depth)
        fail($sformatf("%s: march made %0d writes (%0d of ones) and %0d reads, expected %0d (%0d) and %0d",
                       MACRO_NAME[m], march_writes[m], ones_written[m], march_reads[m],
                       5 * depth, 2 * depth, 4 * depth));
    endfunction
  end

  // Limits come from the delay file of the corner, as plusargs
  task automatic read_limits();
    for (int m = 0; m < MACROS; m++) begin
      if (!$value$plusargs({"setup_", MACRO_NAME[m], "=%f"}, setup_limit[m]) ||
          !$value$plusargs({"hold_", MACRO_NAME[m], "=%f"}, hold_limit[m]))
        fail($sformatf("no A_BIST_EN limits for %s (+setup_%s= and +hold_%s=)",
                       MACRO_NAME[m], MACRO_NAME[m], MACRO_NAME[m]));
      setup_margin[m] = 1.0e9;
      hold_margin[m]  = 1.0e9;
    end
  endtask

  task automatic report_macros();
    $display(" macro  changes  setup limit  setup margin  hold limit  hold margin  writes  reads");
    for (int m = 0; m < MACROS; m++) begin
      $display("%6s  %7d  %11.3f  %12s  %10.3f  %11s  %6d  %5d",
               MACRO_NAME[m], enable_changes[m], setup_limit[m],
               setup_measured[m] > 0 ? $sformatf("%0.3f", setup_margin[m]) : "none",
               hold_limit[m],
               hold_measured[m] > 0 ? $sformatf("%0.3f", hold_margin[m]) : "none",
               march_writes[m], march_reads[m]);

      // Entry and exit at least, each timed on its open side
      if (enable_changes[m] < 2 || setup_measured[m] == 0 || hold_measured[m] == 0)
        fail($sformatf("%s: %0d A_BIST_EN changes with %0d setup and %0d hold margins, expected entry and exit",
                       MACRO_NAME[m], enable_changes[m], setup_measured[m], hold_measured[m]));
      if (macro_bist_enable[m] !== 1'b0)
        fail($sformatf("%s: A_BIST_EN is %b after BIST", MACRO_NAME[m], macro_bist_enable[m]));
    end
    g_macro[0].check_march();
    g_macro[1].check_march();
    g_macro[2].check_march();
    g_macro[3].check_march();
    g_macro[4].check_march();
    g_macro[5].check_march();
    g_macro[6].check_march();
    g_macro[7].check_march();
  endtask

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // ring_out must change within the chip's output budget after each rising
  // ring_clk edge. No hit is sent, so out_valid stays low.
  bit      checking = 1'b0;
  int      output_errors = 0;
  realtime ring_rise;
  realtime ring_out_latest = 0.0;

  always @(posedge ring_clk)
    ring_rise = $realtime;

  always @(ring_out) begin
    realtime delay;
    if (checking) begin
      delay = $realtime - ring_rise;
      if (delay > ring_out_latest)
        ring_out_latest = delay;
      if (delay > RING_OUT_VALID)
        fail($sformatf("ring_out changes %0.3f ns after ring_clk", delay));
    end
  end

  always @(checking or ring_out or out_valid or out_clk or out_data) begin
    if (checking) begin
      if ($isunknown({ring_out, out_valid, out_clk, out_data}) || out_valid !== 1'b0) begin
        if (output_errors < 10)
          fail($sformatf("outputs ring_out %b out_valid %b out_clk %b out_data %h",
                         ring_out, out_valid, out_clk, out_data));
        else
          errors++;
        output_errors++;
      end
    end
  end

  // ===========================================================================
  // Ring host
  // ===========================================================================

  task automatic ring_command(input logic [3:0] opcode, input logic [11:0] address,
                              input logic [31:0] data, output logic [3:0] status,
                              output logic [31:0] value);
    logic [48:0] frame = {1'b1, opcode, address, data};
    logic [35:0] response;
    int          wait_cycles = 0;

    for (int i = 48; i >= 0; i--) begin
      @(posedge ring_clk);
      #(RING_IN_DELAY);
      ring_in = frame[i];
    end
    @(posedge ring_clk);
    #(RING_IN_DELAY);
    ring_in = 1'b0;

    do begin
      @(posedge ring_clk);
      #(RING_OUT_SAMPLE);
      if (++wait_cycles > 200) begin
        fail($sformatf("no response to opcode %h at %03h", opcode, address));
        status = 'x;
        value  = 'x;
        return;
      end
    end while (ring_out === 1'b0);

    if (ring_out !== 1'b1)
      fail($sformatf("ring_out is %b while a response is awaited", ring_out));
    for (int i = 35; i >= 0; i--) begin
      @(posedge ring_clk);
      #(RING_OUT_SAMPLE);
      response[i] = ring_out;
    end
    {status, value} = response;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name,
                             output logic [31:0] value);
    logic [3:0] status;
    ring_command(OP_READ, address, 32'h0, status, value);
    if (status !== STATUS_DONE || value !== expected)
      fail($sformatf("%s reads status %h data %h, expected status 0 data %h", name, status, value, expected));
    else
      $display("%0.3f ns: %s = %h", $realtime, name, value);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic reset_chip();
    #(STARTUP + RESET_MIN);

    @(posedge ring_clk);
    #(RING_RESET_DELAY);
    ring_rst_n = 1'b1;

    @(posedge link_clk);
    #(LINK_RESET_DELAY);
    link_rst_n = 1'b1;

    @(posedge core_clk);
    #(CORE_RESET_DELAY);
    core_rst_n = 1'b1;
    monitoring = 1'b1;
  endtask

  task automatic run_bist();
    logic [3:0]  status;
    logic [31:0] value;
    realtime     started;
    int          polls = 0;

    // The first frame's start bit is sampled at the 40th ring edge after
    // core_rst_n rises, the earliest edge at which a command is executed.
    repeat (38) @(posedge ring_clk);
    checking = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID", value);
    expect_read(REG_STATUS, STATUS_IDLE, "STATUS before BIST", value);

    ring_command(OP_WRITE, REG_BIST_START, 32'h1, status, value);
    started = $realtime;
    if (status !== STATUS_DONE || value !== 32'h0)
      fail($sformatf("BIST_START write returns status %h data %h", status, value));

    expect_read(REG_STATUS, STATUS_RUNNING, "STATUS during BIST", value);

    // Poll from the expected end of the march
    while ($realtime < started + (MARCH_CYCLES + 16) * core_period)
      @(posedge ring_clk);
    do begin
      ring_command(OP_READ, REG_STATUS, 32'h0, status, value);
      polls++;
      if (status !== STATUS_DONE || (value !== STATUS_RUNNING && value !== STATUS_PASSED))
        fail($sformatf("STATUS poll returns status %h data %h", status, value));
    end while (value === STATUS_RUNNING && polls < 4 && errors == 0);
    $display("%0.3f ns: STATUS = %h after %0d polls, %0.1f us after BIST_START",
             $realtime, value, polls, ($realtime - started) / 1000.0);
    if (value !== STATUS_PASSED)
      fail($sformatf("STATUS after BIST is %h, expected done and identity (%h)", value, STATUS_PASSED));

    for (int bank = 0; bank < MACROS; bank++)
      expect_read(REG_BIST_RESULT0 + 12'(bank), 32'h0, $sformatf("BIST_RESULT%0d", bank), value);
  endtask

  initial begin
    read_limits();
    reset_chip();
    run_bist();
    report_macros();
    $display("ring_out changes at most %0.3f ns after ring_clk", ring_out_latest);

    if (errors == 0) begin
      $display("BIST TIMED PASS");
    end else begin
      $display("BIST TIMED FAIL %0d errors", errors);
      $error("timed BIST run failed");
    end
    $finish;
  end

  initial begin
    #(400000.0);
    fail("watchdog");
    $display("BIST TIMED FAIL %0d errors", errors);
    $finish;
  end

endmodule
