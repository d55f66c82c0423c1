// ----------------------------------------------------------------------------
// ring_node.sv    Command and response framing on the register ring
// ----------------------------------------------------------------------------

module ring_node (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        command_received,
  output logic [47:0] command_frame,
  input  logic        response_start,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [1:0] LISTEN  = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] WAIT    = 2'd2;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       ring_in_q;
  logic [1:0] receive_state;
  logic [5:0] receive_count;
  logic       frame_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_in_q <= 1'b0;
    end else begin
      ring_in_q <= ring_in;
    end
  end

  // Between a command and the start of its response the input is ignored.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receive_state    <= LISTEN;
      receive_count    <= '0;
      command_received <= 1'b0;
    end else begin
      command_received <= 1'b0;
      case (receive_state)
        LISTEN: begin
          if (ring_in_q) begin
            receive_state <= RECEIVE;
            receive_count <= '0;
          end
        end
        RECEIVE: begin
          receive_count <= receive_count + 6'd1;
          if (receive_count == 6'd47) begin
            receive_state    <= WAIT;
            command_received <= 1'b1;
          end
        end
        default: begin
          if (response_start) begin
            receive_state <= LISTEN;
          end
        end
      endcase
    end
  end

  clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (receive_state == RECEIVE),
    .scan_enable (scan_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    command_frame <= {command_frame[46:0], ring_in_q};
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic [5:0]  transmit_count;
  logic [35:0] transmit_shift;
  logic        transmit_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_out       <= 1'b0;
      transmit_count <= '0;
    end else if (response_start) begin
      ring_out       <= 1'b1;
      transmit_count <= 6'd36;
    end else if (transmit_count != 6'd0) begin
      ring_out       <= transmit_shift[35];
      transmit_count <= transmit_count - 6'd1;
    end else begin
      ring_out <= 1'b0;
    end
  end

  clock_gate u_transmit_gate (
    .clock       (clock),
    .enable      (response_start || (transmit_count != 6'd0)),
    .scan_enable (scan_enable),
    .gated_clock (transmit_clock)
  );

  always_ff @(posedge transmit_clock) begin
    if (response_start) begin
      transmit_shift <= {response_status, response_data};
    end else begin
      transmit_shift <= {transmit_shift[34:0], 1'b0};
    end
  end

endmodule
