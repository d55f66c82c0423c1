// ----------------------------------------------------------------------------
// output_delay.sv    Designed delay from output register to pad
// ----------------------------------------------------------------------------

module output_delay (
  input  logic data_in,
  output logic data_out
);

  localparam int STAGES = 5;

  logic [STAGES:0] chain;

  assign chain[0] = data_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[i]),
      .X (chain[i+1])
    );
  end

  assign data_out = chain[STAGES];

endmodule
