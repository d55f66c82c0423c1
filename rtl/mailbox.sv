// ----------------------------------------------------------------------------
// mailbox.sv    Command and response exchange between ring and core
// ----------------------------------------------------------------------------

module mailbox (
  input  logic        scan_enable,

  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        command_received,
  input  logic [47:0] command_frame,
  output logic        ring_response_start,
  output logic [3:0]  ring_response_status,
  output logic [31:0] ring_response_data,

  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_quiesce,
  output logic        command_valid,
  output logic [3:0]  command_opcode,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        response_valid,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [3:0] STATUS_ABORTED = 4'd2;

  logic        acknowledge_toggle;
  logic [3:0]  held_status;
  logic [31:0] held_data;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic [2:0] ring_levels;
  logic [2:0] core_levels;
  logic       ring_run;
  logic       ring_clearing;
  logic       core_run;
  logic       core_clearing;

  // Handshake outputs this block does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic       ring_run_next;
  logic       ring_own_clearing;
  logic       ring_other_running;
  logic       core_run_next;
  logic       core_own_clearing;
  logic       core_other_running;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_bridge u_ring_bridge (
    .clock         (ring_clock),
    .reset_n       (ring_reset_n),
    .other_levels  (core_levels),
    .own_levels    (ring_levels),
    .run           (ring_run),
    .run_next      (ring_run_next),
    .clearing      (ring_clearing),
    .own_clearing  (ring_own_clearing),
    .other_running (ring_other_running)
  );

  reset_bridge u_core_bridge (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .other_levels  (ring_levels),
    .own_levels    (core_levels),
    .run           (core_run),
    .run_next      (core_run_next),
    .clearing      (core_clearing),
    .own_clearing  (core_own_clearing),
    .other_running (core_other_running)
  );

  // ==========================================================================
  // Ring half
  // ==========================================================================

  logic request_toggle;
  logic acknowledge_ring;
  logic pending;
  logic answered;
  logic aborted;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_ring)
  );

  // A command that finds the core side stopped, or loses it while in
  // flight, is answered at once with status aborted.
  assign answered = pending && ring_run && (acknowledge_ring == request_toggle);
  assign aborted  = (command_received && !ring_run) || (pending && !ring_run);

  always_ff @(posedge ring_clock) begin
    if (ring_clearing) begin
      request_toggle <= 1'b0;
    end else if (command_received && ring_run) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending <= 1'b0;
    end else if (command_received && ring_run) begin
      pending <= 1'b1;
    end else if (answered || aborted) begin
      pending <= 1'b0;
    end
  end

  assign ring_response_start  = answered || aborted;
  assign ring_response_status = aborted ? STATUS_ABORTED : held_status;
  assign ring_response_data   = aborted ? '0 : held_data;

  // ==========================================================================
  // Core half: command copy
  // ==========================================================================

  logic request_core;
  logic request_seen;
  logic engine_busy;
  logic answer_due;
  logic copy;
  logic command_clock;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (request_toggle),
    .data_out (request_core)
  );

  // A new command waits until the engine has answered the last one, even
  // one whose answer is lost, so the command registers stay put for it.
  assign copy = core_run && !core_quiesce && !engine_busy && (request_core != request_seen);

  always_ff @(posedge core_clock) begin
    if (core_clearing) begin
      request_seen <= 1'b0;
    end else if (copy) begin
      request_seen <= request_core;
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      command_valid <= 1'b0;
      engine_busy   <= 1'b0;
    end else begin
      command_valid <= copy;
      if (copy) begin
        engine_busy <= 1'b1;
      end else if (response_valid) begin
        engine_busy <= 1'b0;
      end
    end
  end

  clock_gate u_command_gate (
    .clock       (core_clock),
    .enable      (copy),
    .scan_enable (scan_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_opcode  <= command_frame[47:44];
    command_address <= command_frame[43:32];
    command_data    <= command_frame[31:0];
  end

  // ==========================================================================
  // Core half: response
  // ==========================================================================

  logic        store;
  logic        response_clock;

  assign store = response_valid && core_run && answer_due;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      answer_due <= 1'b0;
    end else if (core_clearing) begin
      answer_due <= 1'b0;
    end else if (copy) begin
      answer_due <= 1'b1;
    end else if (store) begin
      answer_due <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_clearing) begin
      acknowledge_toggle <= 1'b0;
    end else if (store) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  clock_gate u_response_gate (
    .clock       (core_clock),
    .enable      (store),
    .scan_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    held_status <= response_status;
    held_data   <= response_data;
  end

endmodule
