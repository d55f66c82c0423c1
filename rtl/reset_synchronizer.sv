// ----------------------------------------------------------------------------
// reset_synchronizer.sv    Reset request of one domain from its pad
// ----------------------------------------------------------------------------

module reset_synchronizer (
  input  logic clock,
  input  logic pad_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized;

  // The pad is sampled, not applied asynchronously, so assertion and release
  // both follow the domain's own clock.
  synchronizer #(
    .WIDTH (1)
  ) u_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (pad_reset_n),
    .data_out (synchronized)
  );

  // Test bypass
  test_mux u_bypass (
    .functional_value (synchronized),
    .test_value       (pad_reset_n),
    .test_mode        (test_mode),
    .value            (reset_n)
  );

endmodule
