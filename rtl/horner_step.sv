// ----------------------------------------------------------------------------
// horner_step.sv    One Horner step of the walk polynomial
// ----------------------------------------------------------------------------

module horner_step #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] accumulator,
  input  logic        [7:0]       x,
  input  logic signed [15:0]      coefficient,
  output logic signed [WIDTH:0]   result
);

  localparam int SUM_WIDTH = WIDTH + 10;

  // The coefficient enters the product sum at weight 2^8, so the floor of
  // (accumulator * x) / 256 plus the coefficient needs one carry chain.
  logic signed [WIDTH+8:0]     product;
  logic signed [SUM_WIDTH-1:0] sum;

  assign product = accumulator * $signed({1'b0, x});
  assign sum     = SUM_WIDTH'(product) + (SUM_WIDTH'(coefficient) <<< 8);
  assign result  = sum[WIDTH+8:8];

  // Fraction and guard bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{sum[SUM_WIDTH-1], sum[7:0]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
