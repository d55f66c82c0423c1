// ----------------------------------------------------------------------------
// rx_fifo_miter.sv    Receive FIFO against one of its mutants
// ----------------------------------------------------------------------------

module rx_fifo_miter #(
  parameter int RX_DEPTH = 32
) (
  input  logic       link_clock,
  input  logic       core_clock,
  input  logic       link_reset_n,
  input  logic       core_reset_n,
  input  logic [7:0] beat_data,
  input  logic       beat_frame,
  input  logic       pop
);

  // ==========================================================================
  // Hit assembly
  // ==========================================================================

  // Both copies take their link side inputs from one link_rx, as in twc_core,
  // so the pins carry every rule of the hit input (specification 3). Pop is
  // left free, since the FIFO ignores it without a valid head.
  logic        hit_valid;
  logic [31:0] hit_word;
  logic        malformed;
  logic        assembling;
  logic        busy;
  logic        first_step;

  // Functional mode: scan_en is low (specification 12.1).
  link_rx u_link_rx (
    .clock       (link_clock),
    .reset_n     (link_reset_n),
    .scan_enable (1'b0),
    .beat_data   (beat_data),
    .beat_frame  (beat_frame),
    .hit_valid   (hit_valid),
    .hit_word    (hit_word),
    .malformed   (malformed),
    .assembling  (assembling),
    .busy        (busy)
  );

  // The rules are read by another front end, so their parameters are set
  // in the proof script.
  miter_rules u_rules (
    .link_clock   (link_clock),
    .core_clock   (core_clock),
    .link_reset_n (link_reset_n),
    .core_reset_n (core_reset_n),
    .link_inputs  ({beat_data, beat_frame}),
    .core_inputs  (pop),
    .first_step   (first_step)
  );

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic        original_head_valid;
  logic [31:0] original_head_hit;
  logic [7:0]  original_rx_malformed;
  logic [7:0]  original_rx_dropped;
  logic        mutant_head_valid;
  logic [31:0] mutant_head_hit;
  logic [7:0]  mutant_rx_malformed;
  logic [7:0]  mutant_rx_dropped;

  rx_fifo #(
    .RX_DEPTH (RX_DEPTH)
  ) original (
    .scan_enable  (1'b0),
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .malformed    (malformed),
    .assembling   (assembling),
    .busy         (busy),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .head_valid   (original_head_valid),
    .head_hit     (original_head_hit),
    .pop          (pop),
    .rx_malformed (original_rx_malformed),
    .rx_dropped   (original_rx_dropped)
  );

  rx_fifo_mutant #(
    .RX_DEPTH (RX_DEPTH)
  ) mutant (
    .scan_enable  (1'b0),
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .malformed    (malformed),
    .assembling   (assembling),
    .busy         (busy),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .head_valid   (mutant_head_valid),
    .head_hit     (mutant_head_hit),
    .pop          (pop),
    .rx_malformed (mutant_rx_malformed),
    .rx_dropped   (mutant_rx_dropped)
  );

  // ==========================================================================
  // Same power-up state
  // ==========================================================================

  // Registers that no reset sets start equal in both copies. A register that
  // the mutation leaves without its reset starts free in the mutant.
  always_comb begin
    if (first_step) begin
      assume (original.write_gray == mutant.write_gray);
      assume (original.read_gray == mutant.read_gray);
      assume (original.malformed_gray == mutant.malformed_gray);
      assume (original.dropped_gray == mutant.dropped_gray);
      assume (original.head_hit == mutant.head_hit);
      assume (original.u_link_bridge.u_other_sync.stage1 == mutant.u_link_bridge.u_other_sync.stage1);
      assume (original.u_link_bridge.u_other_sync.stage2 == mutant.u_link_bridge.u_other_sync.stage2);
      assume (original.u_core_bridge.u_other_sync.stage1 == mutant.u_core_bridge.u_other_sync.stage1);
      assume (original.u_core_bridge.u_other_sync.stage2 == mutant.u_core_bridge.u_other_sync.stage2);
    end
  end

  for (genvar i = 0; i < RX_DEPTH; i++) begin : g_entry
    always_comb begin
      if (first_step) begin
        assume (original.g_entry[i].value == mutant.g_entry[i].value);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (original_head_valid == mutant_head_valid);
    assert (original_head_hit == mutant_head_hit);
    assert (original_rx_malformed == mutant_rx_malformed);
    assert (original_rx_dropped == mutant_rx_dropped);
  end

endmodule
