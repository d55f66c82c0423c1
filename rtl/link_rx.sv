// ----------------------------------------------------------------------------
// link_rx.sv    Beat capture and hit assembly of one port
// ----------------------------------------------------------------------------

module link_rx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [7:0]  beat_data,
  input  logic        beat_frame,
  output logic        hit_valid,
  output logic [31:0] hit_word,
  output logic        malformed,
  output logic        assembling,
  output logic        busy
);

  // ==========================================================================
  // Pin capture
  // ==========================================================================

  logic       frame_q;
  logic       active;
  logic       unit_enable;
  logic       unit_clock;
  logic       data_clock;
  logic [7:0] data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= beat_frame;
    end
  end

  assign unit_enable = frame_q || active;

  // The frame pin opens the data gate for the first beat. It arrives 4.5 ns
  // after the edge at most, which leaves the gate latch half a period.
  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (beat_frame || unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      data_q <= '0;
    end else begin
      data_q <= beat_data;
    end
  end

  // ==========================================================================
  // Beat counting
  // ==========================================================================

  logic [1:0] beats;
  logic       last_beat;

  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  assign last_beat = active && !frame_q && (beats == 2'd3);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      beats  <= '0;
    end else if (frame_q) begin
      active <= 1'b1;
      beats  <= 2'd1;
    end else if (last_beat) begin
      active <= 1'b0;
      beats  <= '0;
    end else if (active) begin
      beats <= beats + 2'd1;
    end
  end

  // ==========================================================================
  // Byte registers
  // ==========================================================================

  logic [2:0]  byte_enable;
  logic [2:0]  byte_clock;
  logic [23:0] bytes_q;

  assign byte_enable[0] = frame_q;
  assign byte_enable[1] = active && !frame_q && (beats == 2'd1);
  assign byte_enable[2] = active && !frame_q && (beats == 2'd2);

  for (genvar i = 0; i < 3; i++) begin : g_byte
    clock_gate u_gate (
      .clock       (unit_clock),
      .enable      (byte_enable[i]),
      .scan_enable (scan_enable),
      .gated_clock (byte_clock[i])
    );

    logic [7:0] value;

    always_ff @(posedge byte_clock[i] or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= data_q;
      end
    end

    assign bytes_q[23-8*i -: 8] = value;
  end

  // ==========================================================================
  // Hit in progress
  // ==========================================================================

  // One flop from the first beat to the receive FIFO write, so the FIFO's
  // core half can wake its write-pointer synchronizer 40 ns ahead of the write.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= beat_frame || frame_q || (active && !last_beat);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign hit_valid  = last_beat;
  assign hit_word   = {bytes_q, data_q};
  assign malformed  = active && frame_q;
  assign assembling = active;

endmodule
