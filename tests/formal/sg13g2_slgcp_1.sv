// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv    Clock gate cell from its Liberty function
// ----------------------------------------------------------------------------

// Statetable of the kit's typical Liberty: int_GATE follows GATE | SCE while
// CLK is low and holds while CLK is high, and GCLK = CLK & int_GATE.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic int_gate;

  always_latch begin
    if (!CLK) begin
      int_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & int_gate;

endmodule
