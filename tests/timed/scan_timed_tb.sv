// -----------------------------------------------------------------------------
// scan_timed_tb.sv    Timed scan load, capture and unload
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// =============================================================================
// SRAM pins in shift
// =============================================================================

package scan_timed_sram;

  string       macros        [$];
  int unsigned clock_edges   [string];
  int unsigned bist_edges    [string];
  int unsigned enable_rises  [string];
  int unsigned shift_rises   [string];

endpackage

// Bound into every macro, so it sees the pins after their wires
module scan_timed_enable (
  input logic A_CLK,
  input logic A_BIST_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN
);

  localparam string PREFIX = "scan_timed_tb.dut.";
  localparam string SUFFIX = ".u_scan_timed";

  string macro;

  initial begin
    string path;

    path  = $sformatf("%m");
    macro = path.substr(PREFIX.len(), path.len() - SUFFIX.len() - 1);
    scan_timed_sram::macros.push_back(macro);
    scan_timed_sram::clock_edges[macro]  = 0;
    scan_timed_sram::bist_edges[macro]   = 0;
    scan_timed_sram::enable_rises[macro] = 0;
    scan_timed_sram::shift_rises[macro]  = 0;
  end

  function automatic void enable_rose(string pin, logic value);
    scan_timed_sram::enable_rises[macro]++;
    if (scan_timed_tb.shift_settled) begin
      if (scan_timed_sram::shift_rises[macro]++ < 4)
        $error("scan sram %s: %s went to %b at %0.3f ns in shift", macro, pin, value, $realtime);
    end
  endfunction

  always @(posedge A_CLK)      scan_timed_sram::clock_edges[macro]++;
  always @(posedge A_BIST_CLK) scan_timed_sram::bist_edges[macro]++;
  always @(posedge A_MEN)      enable_rose("A_MEN", A_MEN);
  always @(posedge A_BIST_MEN) enable_rose("A_BIST_MEN", A_BIST_MEN);

endmodule

// =============================================================================
// Testbench
// =============================================================================

module scan_timed_tb;

  localparam int      CHAINS = 8;
  localparam int      MACROS = 8;
  localparam realtime PERIOD = 40.0;

  // The shift constraints give the ports 0 to 10 ns after the scan clock at
  // the pad, both ways. Inputs change in the middle of that window, and
  // outputs are read 5 ns before the next edge, once the 10 ns output budget
  // has passed.
  localparam realtime DRIVE  = 5.0;
  localparam realtime SAMPLE = 35.0;

  logic        core_clk  = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic        scan_en   = 1'b1;
  wire  [7:0]  scan_out;
  wire  [23:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         ring_out;

  assign scan_out = out_data[7:0];

  // Resets held inactive through shift and capture
  banyoles_twc dut (
    .hit0_data  (scan_in),
    .hit1_data  (8'h00),
    .hit2_data  (8'h00),
    .hit0_frame (1'b0),
    .hit1_frame (1'b0),
    .hit2_frame (1'b0),
    .link_clk   (1'b0),
    .core_clk   (core_clk),
    .ring_clk   (1'b0),
    .ring_in    (1'b0),
    .ring_out   (ring_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_clk    (out_clk),
    .core_rst_n (1'b1),
    .link_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (1'b1)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_timed_enable u_scan_timed (.*);
  bind RM_IHPSG13_1P_256x32_c2_bm_bist scan_timed_enable u_scan_timed (.*);

  // ===========================================================================
  // Shift state at the pins
  // ===========================================================================

  // scan_en to A_MEN and A_BIST_MEN is timed for setup to the next scan clock
  // edge, so an enable may still move in the rest of the cycle in which
  // scan_en rises (35 ns after the pad here). The check starts at the first
  // edge with scan_en high.
  bit shift_settled = 1'b0;

  always @(posedge core_clk)
    shift_settled = (scan_en === 1'b1);

  always @(scan_en)
    if (scan_en !== 1'b1)
      shift_settled = 1'b0;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int   flops;
  int   segment;
  int   capture_edge;
  int   last_edge;
  bit   sent      [CHAINS][$];
  logic seen      [CHAINS][$];
  logic idle_high [$];
  int   length    [CHAINS];
  int   delay     [CHAINS];
  int   errors    = 0;

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Four loads before the capture: a sequence, then zeros, ones and zeros.
  // The capture starts from the all-zero load because a random load sets the
  // read flags of some banks, and those banks then capture the SRAM outputs,
  // which are unknown until the macro is first read.
  function automatic void build_stream();
    logic [15:0] load   [CHAINS];
    logic [15:0] unload [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      load[c]   = 16'h5a3c + 16'(c * 1021);
      unload[c] = 16'hc3e1 + 16'(c * 613);
    end

    for (int k = 0; k <= last_edge; k++)
      for (int c = 0; c < CHAINS; c++)
        if (k < segment) begin
          load[c] = lfsr_step(load[c]);
          sent[c].push_back(load[c][0]);
        end
        else if (k <= capture_edge)
          sent[c].push_back(k / segment == 2);
        else begin
          unload[c] = lfsr_step(unload[c]);
          sent[c].push_back(unload[c][0]);
        end
  endfunction

  function automatic void drive(int k);
    if (k > last_edge)
      return;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = sent[c][k];
    scan_en = (k != capture_edge);
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $error("scan: +flops=N, the flop count of the netlist, is missing");
      $finish;
    end
    segment      = flops / CHAINS + 16;
    capture_edge = 4 * segment;
    last_edge    = capture_edge + segment;
    build_stream();

    // Edge k at (k + 1) periods, its inputs driven after edge k - 1
    #(DRIVE);
    drive(0);
    #(PERIOD - DRIVE);
    for (int k = 0; k <= last_edge; k++) begin
      core_clk = 1'b1;
      #(DRIVE);
      drive(k + 1);
      #(PERIOD / 2.0 - DRIVE);
      core_clk = 1'b0;
      #(SAMPLE - PERIOD / 2.0);
      for (int c = 0; c < CHAINS; c++)
        seen[c].push_back(scan_out[c]);
      idle_high.push_back(|{out_data[23:8], out_valid, out_clk});
      #(PERIOD - SAMPLE);
    end

    check_shift();
    check_capture();
    check_sram();
    finish();
  end

  // ===========================================================================
  // Loads and unloads
  // ===========================================================================

  // The sample after edge k holds the bit driven before edge k + 1 - L. The
  // delay with the fewest mismatches gives the chain's length, and every
  // sample from then on is compared with it.
  function automatic int mismatches(int c, int d, int first, int last);
    int count = 0;

    for (int k = first; k <= last; k++)
      if (seen[c][k] !== logic'(sent[c][k - d]))
        count++;
    return count;
  endfunction

  task automatic check_shift();
    int total    = 0;
    int longest  = 0;
    int shortest = segment;
    int outside  = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int best = capture_edge + 1;
      int first_wrong;
      int shown = 0;

      for (int d = 0; d < segment; d++) begin
        int count = mismatches(c, d, d, capture_edge - 1);
        if (count < best) begin
          best     = count;
          delay[c] = d;
        end
      end
      length[c] = delay[c] + 1;
      total    += length[c];
      longest   = length[c] > longest  ? length[c] : longest;
      shortest  = length[c] < shortest ? length[c] : shortest;

      $display("scan chain %0d length %0d, %0d load bits and %0d unload bits compared, %0d wrong", c,
               length[c], capture_edge - delay[c], last_edge - capture_edge - delay[c],
               best + mismatches(c, delay[c], capture_edge + length[c], last_edge));

      for (int k = delay[c]; k <= last_edge; k++) begin
        if (k >= capture_edge && k < capture_edge + length[c])
          continue;
        if (seen[c][k] !== logic'(sent[c][k - delay[c]])) begin
          errors++;
          if (shown++ < 4)
            $error("scan chain %0d: bit %0d out after edge %0d is %b, %b was shifted in", c,
                   k - delay[c], k, seen[c][k], sent[c][k - delay[c]]);
        end
      end
    end

    if (longest - shortest > 1) begin
      $error("scan chains unbalanced: %0d to %0d flops", shortest, longest);
      errors++;
    end
    if (total != flops) begin
      $error("scan chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    // out_data[23:8], out_valid and out_clk stay low in test mode
    foreach (idle_high[k])
      if (idle_high[k] !== 1'b0)
        outside++;
    if (outside > 0) begin
      $error("scan: out_data[23:8], out_valid or out_clk not low after %0d of %0d edges", outside, idle_high.size());
      errors++;
    end

    $display("scan total %0d flops in %0d chains, %0d edges", total, CHAINS, last_edge + 1);
  endtask

  // ===========================================================================
  // Capture
  // ===========================================================================

  // One line a chain, the last flop first, for comparison with the run without
  // delays
  task automatic check_capture();
    for (int c = 0; c < CHAINS; c++) begin
      string digits  = "";
      int    unknown = 0;

      for (int first = 0; first < length[c]; first += 4) begin
        logic [3:0] nibble = 4'h0;
        for (int b = first; b < first + 4 && b < length[c]; b++)
          nibble = {nibble[2:0], seen[c][capture_edge + b]};
        if (length[c] - first < 4)
          nibble = nibble << (4 - (length[c] - first));
        if ($isunknown(nibble)) begin
          unknown += $countbits(nibble, 1'bx, 1'bz);
          digits   = {digits, "x"};
        end
        else
          digits = {digits, $sformatf("%h", nibble)};
      end

      $display("SCAN CAPTURE chain %0d flops %0d data %s", c, length[c], digits);
      if (unknown > 0) begin
        $error("scan chain %0d: %0d unknown bits unloaded after the capture", c, unknown);
        errors++;
      end
    end
  endtask

  // ===========================================================================
  // SRAM enables
  // ===========================================================================

  task automatic check_sram();
    int unsigned rises = 0;
    int unsigned shift = 0;

    foreach (scan_timed_sram::macros[m]) begin
      string macro = scan_timed_sram::macros[m];

      $display("scan sram %s: A_CLK %0d and A_BIST_CLK %0d edges, enable rises %0d in capture, %0d in shift",
               macro, scan_timed_sram::clock_edges[macro], scan_timed_sram::bist_edges[macro],
               scan_timed_sram::enable_rises[macro] - scan_timed_sram::shift_rises[macro],
               scan_timed_sram::shift_rises[macro]);
      rises += scan_timed_sram::enable_rises[macro];
      shift += scan_timed_sram::shift_rises[macro];

      // The gated SRAM clocks run at the shift rate
      if (scan_timed_sram::clock_edges[macro] < capture_edge || scan_timed_sram::bist_edges[macro] < capture_edge) begin
        $error("scan sram %s: its clocks ran fewer than %0d edges", macro, capture_edge);
        errors++;
      end
    end

    if (scan_timed_sram::macros.size() != MACROS) begin
      $error("scan sram: %0d macros found in the netlist, %0d expected", scan_timed_sram::macros.size(), MACROS);
      errors++;
    end
    errors += shift;
    $display("scan sram enable rises: %0d in shift, %0d in all", shift, rises);
  endtask

  task automatic finish();
    if (errors == 0)
      $display("SCAN TIMED PASS");
    else begin
      $display("SCAN TIMED FAIL %0d errors", errors);
      $error("scan timed: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
