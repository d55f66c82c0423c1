// -----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through the eight chains of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic       core_clk   = 1'b0;
  logic [7:0] scan_in    = 8'h00;
  wire  [7:0] scan_out;
  wire  [23:0] out_data;
  wire        out_valid;
  wire        out_clk;
  wire        ring_out;

  assign scan_out = out_data[7:0];

  // Resets held inactive, since test mode takes each reset straight from its pad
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
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================

  int   flops;
  int   cycles;
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   length [CHAINS];
  int   errors = 0;

  // One maximal-length 16-bit sequence per chain, from its own seed
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [15:0] state [CHAINS];

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $error("scan: +flops=N, the flop count of the netlist, is missing");
      $finish;
    end
    cycles = 2 * (flops / CHAINS + 1) + 64;
    for (int c = 0; c < CHAINS; c++)
      state[c] = 16'hace1 + 16'(c * 977);

    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c]   = lfsr_step(state[c]);
        scan_in[c] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++)
        seen[c].push_back(scan_out[c]);
      #(PERIOD / 4.0);
      core_clk = 1'b0;
    end

    check();
    $finish;
  end

  // ===========================================================================
  // Lengths and data
  // ===========================================================================

  // The sample after edge k holds the bit sent before edge k + 1 - L, so the
  // chain's length is the smallest delay at which every later sample matches.
  function automatic int chain_length(int c);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k < cycles && match; k++)
        if (seen[c][k] !== logic'(sent[c][k - delay]))
          match = 1'b0;
      if (match)
        return delay + 1;
    end
    return 0;
  endfunction

  task automatic check();
    int total   = 0;
    int longest = 0;
    int shortest;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_length(c);
      if (length[c] == 0) begin
        $error("scan chain %0d: no delay of the shifted data matches out_data[%0d]", c, c);
        errors++;
      end
      else
        $display("scan chain %0d length %0d", c, length[c]);
      total += length[c];
    end

    shortest = length[0];
    foreach (length[c]) begin
      longest  = length[c] > longest  ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
    end
    if (longest - shortest > 1) begin
      $error("scan chains unbalanced: %0d to %0d flops", shortest, longest);
      errors++;
    end
    if (total != flops) begin
      $error("scan chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    $display("scan total %0d flops in %0d chains, %0d shift cycles", total, CHAINS, cycles);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
  endtask

endmodule
