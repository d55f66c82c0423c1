// ----------------------------------------------------------------------------
// update_engine.sv    Ring command execution and bank writes
// ----------------------------------------------------------------------------

module update_engine (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             core_quiesce,

  input  logic             command_valid,
  input  logic [3:0]       command_opcode,
  input  logic [11:0]      command_address,
  input  logic [31:0]      command_data,
  output logic             response_valid,
  output logic [3:0]       response_status,
  output logic [31:0]      response_data,

  output logic             register_write,
  output logic [11:0]      register_address,
  output logic [31:0]      register_write_data,
  input  logic [31:0]      register_read_data,
  input  logic             register_error,
  input  logic [3:0][31:0] coef_stage,

  input  logic             bist_request,
  output logic             update_idle,

  output logic [3:0]       bank_lock,
  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic             write_kind,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data
);

  localparam logic [3:0] OPCODE_READ        = 4'h1;
  localparam logic [3:0] OPCODE_WRITE       = 4'h2;
  localparam logic [3:0] OPCODE_COEF_UPDATE = 4'h3;
  localparam logic [3:0] OPCODE_PARAM_WRITE = 4'h4;

  localparam logic [3:0] STATUS_DONE  = 4'd0;
  localparam logic [3:0] STATUS_ERROR = 4'd1;

  typedef enum logic [1:0] {
    IDLE,
    LOCK,
    WRITE_FIRST,
    WRITE_SECOND
  } state_t;

  state_t      state;
  logic        unit_clock;
  logic        unit_enable;
  logic        data_clock;
  logic        data_enable;
  logic        response_clock;
  logic        pending_read;
  logic        pending_write;
  logic        pending_memory;
  logic        pending_error;
  logic        memory_kind;
  logic        memory_address_valid;
  logic        start;
  logic        finish;
  logic [7:0]  channel_row;
  logic [63:0] second_word;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign unit_enable = command_valid | pending_read | pending_write | pending_memory | pending_error
                     | (state != IDLE) | response_valid;

  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  assign data_enable = start | ((state == WRITE_FIRST) & ~write_kind);

  clock_gate u_data_gate (
    .clock       (unit_clock),
    .enable      (data_enable),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  clock_gate u_response_gate (
    .clock       (unit_clock),
    .enable      (finish),
    .scan_enable (scan_enable),
    .gated_clock (response_clock)
  );

  // ==========================================================================
  // Command decode
  // ==========================================================================

  // The mailbox holds the command fields until the response, so the decode
  // is registered once and the fields are read again when the command runs.
  assign memory_address_valid = (command_address[11:10] == 2'b00);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_read   <= 1'b0;
      pending_write  <= 1'b0;
      pending_memory <= 1'b0;
      pending_error  <= 1'b0;
      memory_kind    <= 1'b0;
    end else if (command_valid) begin
      pending_read   <= (command_opcode == OPCODE_READ);
      pending_write  <= (command_opcode == OPCODE_WRITE);
      pending_memory <= (command_opcode == OPCODE_COEF_UPDATE || command_opcode == OPCODE_PARAM_WRITE)
                        && memory_address_valid;
      pending_error  <= !(command_opcode inside {OPCODE_READ, OPCODE_WRITE, OPCODE_COEF_UPDATE, OPCODE_PARAM_WRITE})
                        || ((command_opcode == OPCODE_COEF_UPDATE || command_opcode == OPCODE_PARAM_WRITE)
                            && !memory_address_valid);
      memory_kind    <= (command_opcode == OPCODE_PARAM_WRITE);
    end else begin
      pending_read   <= 1'b0;
      pending_write  <= 1'b0;
      pending_error  <= 1'b0;
      if (start) begin
        pending_memory <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign register_write      = pending_write;
  assign register_address    = command_address;
  assign register_write_data = command_data;

  // ==========================================================================
  // Memory command sequence
  // ==========================================================================

  // Memory commands wait while BIST holds the banks or the core quiesces.
  // Once started, both writes complete regardless of quiesce.
  assign start = pending_memory & (state == IDLE) & ~bist_request & ~core_quiesce;

  assign finish = pending_read | pending_write | pending_error
                | ((state == WRITE_FIRST) & write_kind)
                | (state == WRITE_SECOND);

  assign update_idle = (state == IDLE);

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      channel_row   <= '0;
      bank_lock     <= '0;
      write_valid   <= 1'b0;
      write_bank    <= '0;
      write_kind    <= 1'b0;
      write_address <= '0;
    end else begin
      case (state)
        IDLE : begin
          if (start) begin
            state      <= LOCK;
            channel_row <= command_address[9:2];
            write_bank <= command_address[1:0];
            write_kind <= memory_kind;
            bank_lock  <= 4'b0001 << command_address[1:0];
          end
        end
        LOCK : begin
          state         <= WRITE_FIRST;
          write_valid   <= 1'b1;
          write_address <= write_kind ? {1'b0, channel_row} : {channel_row, 1'b0};
        end
        WRITE_FIRST : begin
          if (write_kind) begin
            state       <= IDLE;
            write_valid <= 1'b0;
            bank_lock   <= '0;
          end else begin
            state            <= WRITE_SECOND;
            write_address[0] <= 1'b1;
          end
        end
        WRITE_SECOND : begin
          state       <= IDLE;
          write_valid <= 1'b0;
          bank_lock   <= '0;
        end
        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Write data copy
  // ==========================================================================

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data  <= '0;
      second_word <= '0;
    end else if (state == WRITE_FIRST) begin
      write_data <= second_word;
    end else if (memory_kind) begin
      write_data <= {32'd0, command_data};
    end else begin
      write_data  <= {coef_stage[0], coef_stage[1]};
      second_word <= {coef_stage[2], coef_stage[3]};
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= finish;
    end
  end

  always_ff @(posedge response_clock or negedge reset_n) begin
    if (!reset_n) begin
      response_status <= '0;
      response_data   <= '0;
    end else if (pending_error || ((pending_read || pending_write) && register_error)) begin
      response_status <= STATUS_ERROR;
      response_data   <= '0;
    end else begin
      response_status <= STATUS_DONE;
      response_data   <= pending_read ? register_read_data : '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample reset_n synchronously, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  a_lock_covers_write : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    write_valid |-> bank_lock[write_bank]);
  a_lock_before_write : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $rose(write_valid) |-> $past(bank_lock[write_bank]));

endmodule
