// ----------------------------------------------------------------------------
// core_reset.sv    Core reset request, quiesce and clear
// ----------------------------------------------------------------------------

module core_reset (
  input  logic clock,
  input  logic pad_reset_n,
  input  logic test_mode,
  output logic core_quiesce,
  output logic reset_n
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic synchronized;
  logic request;

  synchronizer #(
    .WIDTH (1)
  ) u_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (pad_reset_n),
    .data_out (synchronized)
  );

  assign request = !synchronized;

  // ==========================================================================
  // Quiesce, then clear
  // ==========================================================================

  // No register here has a reset. A request of one cycle still runs the
  // whole sequence, and every register settles from an unknown start while
  // the request is held.
  logic       active;
  logic       busy;
  logic [3:0] elapsed;
  logic       quiesce_q;
  logic       reset_n_q;
  logic       clear_issued;

  assign busy = request || active;

  always_ff @(posedge clock) begin
    elapsed[0]   <= busy;
    elapsed[1]   <= elapsed[0] && busy;
    elapsed[2]   <= elapsed[1] && busy;
    elapsed[3]   <= elapsed[2] && busy;
    active       <= busy && !(clear_issued && !request);
    quiesce_q    <= busy;
    reset_n_q    <= !(elapsed[3] && busy);
    clear_issued <= elapsed[3] && busy;
  end

  // ==========================================================================
  // Test bypass
  // ==========================================================================

  assign core_quiesce = test_mode ? 1'b0 : quiesce_q;

  test_mux u_bypass (
    .functional_value (reset_n_q),
    .test_value       (pad_reset_n),
    .test_mode        (test_mode),
    .value            (reset_n)
  );

endmodule
