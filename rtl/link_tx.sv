// ----------------------------------------------------------------------------
// link_tx.sv    Output registers on the transmit clock
// ----------------------------------------------------------------------------

module link_tx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        read_valid,
  input  logic [23:0] read_word,
  output logic        read,
  output logic [23:0] out_data,
  output logic        out_valid
);

  logic data_clock;

  assign read = read_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  // Data holds its last word between hits
  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (read_valid),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= read_word;
    end
  end

endmodule
