// ----------------------------------------------------------------------------
// test_mux.sv    Test-mode select of a reset or control signal
// ----------------------------------------------------------------------------

module test_mux (
  input  logic functional_value,
  input  logic test_value,
  input  logic test_mode,
  output logic value
);

  // A cell instance keeps the select as one mux, so the raw pad reaches only
  // its synchronizer chain while test_mode is held low.
  sg13g2_mux2_1 u_cell (
    .A0 (functional_value),
    .A1 (test_value),
    .S  (test_mode),
    .X  (value)
  );

endmodule
