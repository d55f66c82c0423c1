// ----------------------------------------------------------------------------
// forwarded_clock.sv    Inverted and centred forwarded output clock
// ----------------------------------------------------------------------------

module forwarded_clock (
  input  logic clock,
  input  logic test_mode,
  output logic forwarded_clock
);

  localparam int DELAY_STAGES = 3;

  logic [DELAY_STAGES:0] chain;

  // out_clk is held low in test mode, where the scan clock has no use at the
  // pins and its inverted copy could not meet the shift-mode output budget.
  sg13g2_nor2_2 u_cell (
    .A (clock),
    .B (test_mode),
    .Y (chain[0])
  );

  // The centring delay sets where the rising edge of out_clk falls between
  // two word changes. It is sized so that output setup and hold have equal
  // margins at the slow corner.
  for (genvar i = 0; i < DELAY_STAGES; i++) begin : g_delay
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[i]),
      .X (chain[i+1])
    );
  end

  assign forwarded_clock = chain[DELAY_STAGES];

endmodule
