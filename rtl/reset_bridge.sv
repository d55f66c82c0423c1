// ----------------------------------------------------------------------------
// reset_bridge.sv    Reset handshake of one half of a shared block
// ----------------------------------------------------------------------------

module reset_bridge (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [2:0] other_levels,
  output logic [2:0] own_levels,
  output logic       run,
  output logic       run_next,
  output logic       clearing,
  output logic       own_clearing,
  output logic       other_running
);

  // ==========================================================================
  // State encoding
  // ==========================================================================

  // The state crosses to the other half as two levels, so every step changes
  // one bit. LEAVE is a one-cycle transit from CLEAR to RUN for that reason.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] LEAVE = 2'b10;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       request;
  logic       own_reset_seen;

  // ==========================================================================
  // Other half
  // ==========================================================================

  logic [2:0] other_synchronized;
  logic [1:0] other_state;
  logic       other_request;
  logic       other_stopping;
  logic       other_stopped;

  // Not cleared by this domain's reset, so the handshake proceeds while it
  // is held.
  synchronizer #(
    .WIDTH (3)
  ) u_other_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (other_levels),
    .data_out (other_synchronized)
  );

  assign other_state    = other_synchronized[1:0];
  assign other_request  = other_synchronized[2];
  assign other_stopping = (other_state == STOP);
  assign other_stopped  = (other_state == STOP) || (other_state == CLEAR);

  // ==========================================================================
  // Next state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (other_request || other_stopping) begin
          state_next = STOP;
        end
      end
      // The request is high up to the first edge after the own reset, so
      // STOP holds for that edge. CLEAR is then entered, and the block
      // cleared, on one edge and from a view taken after the reset.
      STOP: begin
        if (other_stopped && !request) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!other_request && !other_stopping) begin
          state_next = LEAVE;
        end
      end
      // A fast half waits here until the slow half has left CLEAR, so it
      // never takes two steps between two samples of the other side.
      default: begin
        if (other_state != CLEAR) begin
          state_next = RUN;
        end
      end
    endcase
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= STOP;
      request        <= 1'b1;
      own_reset_seen <= 1'b1;
    end else begin
      state   <= state_next;
      request <= 1'b0;
      if (state_next == RUN) begin
        own_reset_seen <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign own_levels    = {request, state};
  assign run           = (state == RUN);
  assign run_next      = (state_next == RUN);
  // The block is cleared on the edge that enters CLEAR, so the other half
  // never sees CLEAR before the clear. Nothing is cleared while the own reset
  // holds STOP, because a view taken early in that reset may be stale.
  assign clearing      = (state_next == CLEAR);
  assign own_clearing  = clearing && own_reset_seen;
  assign other_running = (other_state == RUN);

endmodule
