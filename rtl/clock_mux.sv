// ----------------------------------------------------------------------------
// clock_mux.sv    Test clock select for one clock domain
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock)
  );

endmodule
