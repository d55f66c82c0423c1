// ----------------------------------------------------------------------------
// scan_output_mux.sv    Scan outputs onto functional output pads
// ----------------------------------------------------------------------------

module scan_output_mux #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] functional_data,
  input  logic [WIDTH-1:0] scan_data,
  input  logic             test_mode,
  output logic [WIDTH-1:0] pad_data
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_mux2_1 u_cell (
      .A0 (functional_data[i]),
      .A1 (scan_data[i]),
      .S  (test_mode),
      .X  (pad_data[i])
    );
  end

endmodule
