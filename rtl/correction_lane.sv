// ----------------------------------------------------------------------------
// correction_lane.sv    Walk and drift correction pipeline
// ----------------------------------------------------------------------------

module correction_lane (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              head_pending,
  input  logic              pick_valid,
  input  logic [31:0]       pick_hit,
  input  logic [63:0]       coef_word,
  input  logic [31:0]       param_word,
  input  logic [2:0]        track_shift,
  output logic              lane_exit,
  output logic              out_write,
  output logic [23:0]       out_word,
  output logic [15:0][15:0] phase
);

  // ==========================================================================
  // Valid chain and clock gates
  // ==========================================================================

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic busy;

  logic lane_clock;
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic stage6_clock;
  logic stage7_clock;

  // Pick entry and busy flag
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      busy         <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
      busy         <= pick_valid | stage1_valid | stage2_valid | stage3_valid
                    | stage4_valid | stage5_valid | stage6_valid;
    end
  end

  // Unit gate
  clock_gate u_lane_gate (
    .clock       (clock),
    .enable      (busy),
    .scan_enable (scan_enable),
    .gated_clock (lane_clock)
  );

  // Valid shift
  always_ff @(posedge lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Stage gates
  // The stage-1 gate opens on any registered head hit rather than on the
  // pick, so no gate enable hangs on the arbitration logic.
  clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (head_pending),
    .scan_enable (scan_enable),
    .gated_clock (stage1_clock)
  );

  clock_gate u_stage2_gate (
    .clock       (lane_clock),
    .enable      (stage1_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage2_clock)
  );

  clock_gate u_stage3_gate (
    .clock       (lane_clock),
    .enable      (stage2_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage3_clock)
  );

  clock_gate u_stage4_gate (
    .clock       (lane_clock),
    .enable      (stage3_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage4_clock)
  );

  clock_gate u_stage5_gate (
    .clock       (lane_clock),
    .enable      (stage4_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage5_clock)
  );

  clock_gate u_stage6_gate (
    .clock       (lane_clock),
    .enable      (stage5_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage6_clock)
  );

  clock_gate u_stage7_gate (
    .clock       (lane_clock),
    .enable      (stage6_valid),
    .scan_enable (scan_enable),
    .gated_clock (stage7_clock)
  );

  // ==========================================================================
  // Cycles 0 and 1: hit fields
  // ==========================================================================

  logic [9:0]  stage1_channel;
  logic [12:0] stage1_time;
  logic [7:0]  stage1_x;

  always_ff @(posedge stage1_clock) begin
    stage1_channel <= pick_hit[31:22];
    stage1_time    <= pick_hit[21:9];
    stage1_x       <= pick_hit[7:0];
  end

  // Segment bit, used by the banks only
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_segment;
  assign unused_segment = pick_hit[8];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [9:0]  stage2_channel;
  logic [12:0] stage2_time;
  logic [7:0]  stage2_x;

  always_ff @(posedge stage2_clock) begin
    stage2_channel <= stage1_channel;
    stage2_time    <= stage1_time;
    stage2_x       <= stage1_x;
  end

  // ==========================================================================
  // Cycle 2: memory words
  // ==========================================================================

  logic [9:0]         stage3_channel;
  logic [12:0]        stage3_time;
  logic [7:0]         stage3_x;
  logic signed [15:0] stage3_c3;
  logic signed [15:0] stage3_c2;
  logic signed [15:0] stage3_c1;
  logic signed [15:0] stage3_c0;
  logic        [15:0] stage3_offset;
  logic signed [10:0] stage3_gain;
  logic        [3:0]  stage3_group;
  logic               stage3_reference;

  always_ff @(posedge stage3_clock) begin
    stage3_channel   <= stage2_channel;
    stage3_time      <= stage2_time;
    stage3_x         <= stage2_x;
    stage3_c3        <= coef_word[63:48];
    stage3_c2        <= coef_word[47:32];
    stage3_c1        <= coef_word[31:16];
    stage3_c0        <= coef_word[15:0];
    stage3_offset    <= param_word[31:16];
    stage3_gain      <= param_word[15:5];
    stage3_group     <= param_word[4:1];
    stage3_reference <= param_word[0];
  end

  // ==========================================================================
  // Cycle 3: a1, coarse time and negated gain
  // ==========================================================================

  logic signed [16:0] a1;
  logic        [15:0] coarse_time;
  logic signed [11:0] negated_gain;

  horner_step #(.WIDTH(16)) u_step1 (
    .accumulator (stage3_c3),
    .x           (stage3_x),
    .coefficient (stage3_c2),
    .result      (a1)
  );

  // time * 256 - offset * 32 has five zero fraction bits, so only its upper
  // 16 bits are kept.
  assign coarse_time  = {stage3_time, 3'b000} - stage3_offset;
  assign negated_gain = -12'(stage3_gain);

  logic [9:0]         stage4_channel;
  logic [7:0]         stage4_x;
  logic signed [16:0] stage4_a1;
  logic signed [15:0] stage4_c1;
  logic signed [15:0] stage4_c0;
  logic        [15:0] stage4_coarse_time;
  logic signed [11:0] stage4_negated_gain;
  logic        [3:0]  stage4_group;
  logic               stage4_reference;

  always_ff @(posedge stage4_clock) begin
    stage4_channel      <= stage3_channel;
    stage4_x            <= stage3_x;
    stage4_a1           <= a1;
    stage4_c1           <= stage3_c1;
    stage4_c0           <= stage3_c0;
    stage4_coarse_time  <= coarse_time;
    stage4_negated_gain <= negated_gain;
    stage4_group        <= stage3_group;
    stage4_reference    <= stage3_reference;
  end

  // ==========================================================================
  // Cycle 4: a2
  // ==========================================================================

  logic signed [17:0] a2;

  horner_step #(.WIDTH(17)) u_step2 (
    .accumulator (stage4_a1),
    .x           (stage4_x),
    .coefficient (stage4_c1),
    .result      (a2)
  );

  logic [9:0]         stage5_channel;
  logic [7:0]         stage5_x;
  logic signed [17:0] stage5_a2;
  logic signed [15:0] stage5_c0;
  logic        [15:0] stage5_coarse_time;
  logic signed [11:0] stage5_negated_gain;
  logic        [3:0]  stage5_group;
  logic               stage5_reference;

  always_ff @(posedge stage5_clock) begin
    stage5_channel      <= stage4_channel;
    stage5_x            <= stage4_x;
    stage5_a2           <= a2;
    stage5_c0           <= stage4_c0;
    stage5_coarse_time  <= stage4_coarse_time;
    stage5_negated_gain <= stage4_negated_gain;
    stage5_group        <= stage4_group;
    stage5_reference    <= stage4_reference;
  end

  // ==========================================================================
  // Cycle 5: walk and group decode
  // ==========================================================================

  // The group is decoded one cycle early to keep the decoder off the phase
  // update path of cycle 6.

  logic signed [18:0] walk;

  horner_step #(.WIDTH(18)) u_step3 (
    .accumulator (stage5_a2),
    .x           (stage5_x),
    .coefficient (stage5_c0),
    .result      (walk)
  );

  logic [9:0]         stage6_channel;
  logic signed [18:0] stage6_walk;
  logic        [15:0] stage6_coarse_time;
  logic signed [11:0] stage6_negated_gain;
  logic        [15:0] stage6_group_select;
  logic               stage6_reference;

  always_ff @(posedge stage6_clock) begin
    stage6_channel      <= stage5_channel;
    stage6_walk         <= walk;
    stage6_coarse_time  <= stage5_coarse_time;
    stage6_negated_gain <= stage5_negated_gain;
    stage6_group_select <= 16'd1 << stage5_group;
    stage6_reference    <= stage5_reference;
  end

  // ==========================================================================
  // Cycle 6: base and phase tracking
  // ==========================================================================

  logic [20:0] base;
  logic [15:0] group_phase;

  assign base = {stage6_coarse_time, 5'b00000} - 21'(stage6_walk);

  phase_tracker u_phase_tracker (
    .clock        (lane_clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .update_valid (stage6_valid && stage6_reference),
    .group_select (stage6_group_select),
    .phase_error  (base[15:0]),
    .track_shift  (track_shift),
    .group_phase  (group_phase),
    .phase        (phase)
  );

  logic [9:0]         stage7_channel;
  logic [20:0]        stage7_base;
  logic signed [11:0] stage7_negated_gain;
  logic signed [15:0] stage7_phase;

  always_ff @(posedge stage7_clock) begin
    stage7_channel      <= stage6_channel;
    stage7_base         <= base;
    stage7_negated_gain <= stage6_negated_gain;
    stage7_phase        <= group_phase;
  end

  // ==========================================================================
  // Cycle 7: drift and rounded time
  // ==========================================================================

  // The floor of the drift, the subtraction and the rounding fold into one
  // sum: out = (512 * base - gain * phase + 33279) / 2^16, modulo 2^14. The
  // constant is 511 (the floor of a negated term) plus 64 * 512 (half an
  // output LSB), so the product needs one carry chain and no separate adder.
  logic signed [27:0] drift_product;
  logic        [29:0] time_sum;

  assign drift_product = stage7_negated_gain * stage7_phase;
  assign time_sum      = {stage7_base, 9'd0} + 30'd33279 + 30'(drift_product);

  // Fraction bits below the output LSB
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fraction;
  assign unused_fraction = ^time_sum[15:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // Output word
  assign out_write = stage7_valid;
  assign lane_exit = stage7_valid;
  assign out_word  = {stage7_channel, time_sum[29:16]};

endmodule
