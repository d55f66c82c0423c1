// ----------------------------------------------------------------------------
// phase_tracker.sv    Phase registers of the 16 groups
// ----------------------------------------------------------------------------

module phase_tracker (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              update_valid,
  input  logic [15:0]       group_select,
  input  logic [15:0]       phase_error,
  input  logic [2:0]        track_shift,
  output logic [15:0]       group_phase,
  output logic [15:0][15:0] phase
);

  // Group read
  always_comb begin
    group_phase = '0;
    for (int g = 0; g < 16; g++) begin
      group_phase = group_phase | (phase[g] & {16{group_select[g]}});
    end
  end

  // Loop update
  logic signed [16:0] residual;
  logic signed [16:0] step;
  logic        [15:0] next_phase;

  assign residual   = $signed({phase_error[15], phase_error}) - $signed({group_phase[15], group_phase});
  assign step       = residual >>> track_shift;
  assign next_phase = group_phase + step[15:0];

  // The new phase lies between the old one and the error, so bit 16 of the
  // step carries no information once the sum is taken modulo 2^16.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_step;
  assign unused_step = step[16];
  /* verilator lint_on UNUSEDSIGNAL */

  // Group registers
  for (genvar g = 0; g < 16; g++) begin : gen_group
    logic        write_enable;
    logic        group_clock;
    logic [15:0] value;

    assign write_enable = update_valid && group_select[g];

    clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable),
      .scan_enable (scan_enable),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= next_phase;
      end
    end

    assign phase[g] = value;
  end

endmodule
