// ----------------------------------------------------------------------------
// mbist.sv    March controller for the eight banks
// ----------------------------------------------------------------------------

module mbist (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             core_quiesce,

  input  logic             bist_start,
  input  logic             lane_empty,
  input  logic             update_idle,
  input  logic             write_valid,

  output logic             bist_request,
  output logic             bist_running,
  output logic             bist_done,
  output logic             bist_failed,
  output logic             identity,
  output logic [7:0][31:0] bist_result,

  output logic             bist_enable,
  output logic             bist_memory_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [8:0]       bist_address,
  output logic             bist_pattern,
  output logic             bist_compare,
  output logic             bist_expected,
  input  logic [7:0]       bist_fail
);

  // IDLE, then DRAIN until the lane and the engine are quiet, ENTER with the
  // BIST pins selected but no access, MARCH, then LEAVE and CLOSE, which
  // mirror the entry.
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    CLOSE
  } state_t;

  state_t          state;
  logic            unit_clock;
  logic            unit_enable;
  logic            march_clock;
  logic            march_enable;
  logic            result_clock;
  logic            result_enable;
  logic            begin_test;
  logic            aborted;
  logic [2:0]      element;
  logic [8:0]      address;
  logic            second_operation;
  logic            operation_valid;
  logic            descending;
  logic            last_address;
  logic            last_operation;
  logic [2:0]      read_stage;
  logic [1:0]      expected_stage;
  logic [2:0][8:0] address_stage;
  logic [7:0]      bank_failed;
  logic [7:0][8:0] fail_address;
  logic [7:0]      new_fail;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign begin_test  = bist_start & (state == IDLE) & ~core_quiesce;
  assign unit_enable = bist_start | (state != IDLE) | write_valid;

  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  assign march_enable = (state == ENTER) | (state == MARCH) | (state == LEAVE) | (|read_stage);

  clock_gate u_march_gate (
    .clock       (unit_clock),
    .enable      (march_enable),
    .scan_enable (scan_enable),
    .gated_clock (march_clock)
  );

  assign result_enable = begin_test | read_stage[2];

  clock_gate u_result_gate (
    .clock       (unit_clock),
    .enable      (result_enable),
    .scan_enable (scan_enable),
    .gated_clock (result_clock)
  );

  // ==========================================================================
  // Mode sequence
  // ==========================================================================

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      bist_request <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_enable  <= 1'b0;
      aborted      <= 1'b0;
      identity     <= 1'b0;
    end else begin
      if (write_valid) begin
        identity <= 1'b0;
      end

      case (state)
        IDLE : begin
          if (begin_test) begin
            state        <= DRAIN;
            bist_request <= 1'b1;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            aborted      <= 1'b0;
            identity     <= 1'b0;
          end
        end
        DRAIN : begin
          if (lane_empty && update_idle && !core_quiesce) begin
            state       <= ENTER;
            bist_enable <= 1'b1;
          end
        end
        ENTER : begin
          if (core_quiesce) begin
            state   <= LEAVE;
            aborted <= 1'b1;
          end else begin
            state <= MARCH;
          end
        end
        MARCH : begin
          if (core_quiesce) begin
            state   <= LEAVE;
            aborted <= 1'b1;
          end else if (last_operation) begin
            state <= LEAVE;
          end
        end
        LEAVE : begin
          state       <= CLOSE;
          bist_enable <= 1'b0;
        end
        CLOSE : begin
          // After an abort the request stays high until the core reset.
          if (!aborted) begin
            state        <= IDLE;
            bist_request <= 1'b0;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            identity     <= ~(|(bank_failed | new_fail));
          end
        end
        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // March address and element
  // ==========================================================================

  // elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
  assign descending     = (element >= 3'd3);
  assign last_address   = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_operation = (element == 3'd4) & (address == 9'd0) & second_operation;

  always_ff @(posedge march_clock or negedge reset_n) begin
    if (!reset_n) begin
      operation_valid  <= 1'b0;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
    end else if (state == ENTER) begin
      operation_valid  <= ~core_quiesce;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
    end else if (state != MARCH || core_quiesce || last_operation) begin
      operation_valid <= 1'b0;
    end else if (element != 3'd0 && !second_operation) begin
      second_operation <= 1'b1;
    end else begin
      second_operation <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= (element >= 3'd2) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  assign bist_memory_enable = operation_valid;
  assign bist_write         = operation_valid & ((element == 3'd0) | second_operation);
  assign bist_read          = operation_valid & (element != 3'd0) & ~second_operation;
  assign bist_address       = address;
  assign bist_pattern       = element[0];

  // ==========================================================================
  // Read compare pipeline
  // ==========================================================================

  // A read at cycle k is captured in its channel at the end of k+1, compared
  // in k+2, and its registered result reaches this unit in k+3.
  always_ff @(posedge march_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_stage     <= '0;
      expected_stage <= '0;
      address_stage  <= '0;
    end else begin
      read_stage     <= {read_stage[1:0], bist_read};
      expected_stage <= {expected_stage[0], ~element[0]};
      address_stage  <= {address_stage[1:0], address};
    end
  end

  assign bist_compare  = read_stage[1];
  assign bist_expected = expected_stage[1];

  // ==========================================================================
  // Results
  // ==========================================================================

  assign new_fail = bist_fail & {8{read_stage[2]}} & ~bank_failed;

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_failed  <= '0;
      fail_address <= '0;
    end else if (begin_test) begin
      bank_failed  <= '0;
      fail_address <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (new_fail[bank]) begin
          bank_failed[bank]  <= 1'b1;
          fail_address[bank] <= address_stage[2];
        end
      end
    end
  end

  assign bist_failed = |bank_failed;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bist_result[bank] = {bank_failed[bank], 22'd0, fail_address[bank]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample reset_n synchronously, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  a_enable_changes_quietly : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    (bist_enable != $past(bist_enable)) |-> (!bist_memory_enable && !$past(bist_memory_enable)));

endmodule
