// -----------------------------------------------------------------------------
// traffic_top.sv    Release testbench with its output timing measured
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module traffic_top;

  banyoles_twc_tb bench ();

  // ---------------------------------------------------------------------------
  // Word outputs against out_clk
  // ---------------------------------------------------------------------------

  realtime word_changed  = -1.0e9;
  realtime word_captured = -1.0e9;
  realtime setup_margin  = 1.0e9;
  realtime hold_margin   = 1.0e9;
  int      captures      = 0;

  always @(bench.out_valid or bench.out_data) begin
    if (bench.out_check_on && bench.link_rst_n && $realtime - word_captured < hold_margin)
      hold_margin = $realtime - word_captured;
    word_changed = $realtime;
  end

  always @(posedge bench.out_clk) begin
    if (bench.out_check_on && bench.link_rst_n) begin
      if ($realtime - word_changed < setup_margin)
        setup_margin = $realtime - word_changed;
      captures++;
    end
    word_captured = $realtime;
  end

  // ---------------------------------------------------------------------------
  // ring_out against ring_clk
  // ---------------------------------------------------------------------------

  realtime ring_rise     = -1.0e9;
  realtime ring_earliest = 1.0e9;
  realtime ring_latest   = -1.0e9;
  int      ring_changes  = 0;

  always @(posedge bench.ring_clk)
    ring_rise = $realtime;

  always @(bench.ring_out)
    if (bench.ring_check_on && bench.ring_rst_n) begin
      if ($realtime - ring_rise < ring_earliest)
        ring_earliest = $realtime - ring_rise;
      if ($realtime - ring_rise > ring_latest)
        ring_latest = $realtime - ring_rise;
      ring_changes++;
    end

  // Output delays of the constraints: a word settles 4.0 ns before the out_clk
  // edge and holds 1.0 ns after it, and ring_out changes within 55 ns of the
  // ring_clk edge (45 ns before the next one).
  localparam realtime WORD_SETUP  = 4.0;
  localparam realtime WORD_HOLD   = 1.0;
  localparam realtime RING_LATEST = 55.0;

  final begin
    $display("OUTPUT WORD setup %0.3f ns hold %0.3f ns over %0d out_clk edges", setup_margin, hold_margin, captures);
    $display("OUTPUT RING change %0.3f to %0.3f ns after ring_clk over %0d changes", ring_earliest, ring_latest,
             ring_changes);
    if (captures == 0 || setup_margin < WORD_SETUP || hold_margin < WORD_HOLD)
      $error("output words miss their window: setup %0.3f ns, hold %0.3f ns", setup_margin, hold_margin);
    if (ring_changes == 0 || ring_earliest < 0.0 || ring_latest > RING_LATEST)
      $error("ring_out misses its window: %0.3f to %0.3f ns", ring_earliest, ring_latest);
  end

endmodule
