// ----------------------------------------------------------------------------
// input_pad_model.sv    Behavioural model of the input pad cell
// ----------------------------------------------------------------------------

// The pad pin is an input here, so a simulator can drive it from a port.
module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule
