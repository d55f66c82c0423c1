// ----------------------------------------------------------------------------
// hit_merger.sv    Round-robin pick of three ports into the lane
// ----------------------------------------------------------------------------

module hit_merger (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             core_quiesce,

  input  logic [2:0]       head_valid,
  input  logic [2:0][31:0] head_hit,
  output logic [2:0]       pop,

  input  logic [3:0]       bank_lock,
  input  logic             bist_request,
  input  logic             lane_exit,
  input  logic [4:0]       out_level,

  output logic             pick_valid,
  output logic [31:0]      pick_hit,
  output logic             read_valid,
  output logic [9:0]       read_channel,
  output logic             read_segment,
  output logic [3:0]       bank_request,

  output logic             lane_empty,
  output logic [31:0]      hit_count
);

  // Lane plus output FIFO must stay at 13 or less here, because the credit
  // register and the output level each lag one lane exit behind.
  localparam logic [5:0] CREDIT_LIMIT = 6'd13;

  logic        unit_clock;
  logic        unit_enable;
  logic        count_clock;
  logic        picked;
  logic [1:0]  last_port;
  logic        credit_available;
  logic        lane_idle;
  logic [3:0]  lane_count;
  logic [3:0]  lane_count_next;
  logic [5:0]  credit_sum;
  logic        pick_allowed;
  logic [2:0]  locked;
  logic [2:0]  eligible;
  logic [2:0]  grant;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign unit_enable = (|head_valid) | ~lane_idle | ~credit_available;

  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  clock_gate u_count_gate (
    .clock       (unit_clock),
    .enable      (picked),
    .scan_enable (scan_enable),
    .gated_clock (count_clock)
  );

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  assign pick_allowed = credit_available & ~bist_request & ~core_quiesce;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      locked[port]   = bank_lock[head_hit[port][23:22]];
      eligible[port] = head_valid[port] & ~locked[port] & pick_allowed;
    end
  end

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  // search order starts after the last picked port
  always_comb begin
    grant = 3'b000;
    case (last_port)
      2'd0 : begin
        grant[1] = eligible[1];
        grant[2] = eligible[2] & ~eligible[1];
        grant[0] = eligible[0] & ~eligible[1] & ~eligible[2];
      end
      2'd1 : begin
        grant[2] = eligible[2];
        grant[0] = eligible[0] & ~eligible[2];
        grant[1] = eligible[1] & ~eligible[2] & ~eligible[0];
      end
      default : begin
        grant[0] = eligible[0];
        grant[1] = eligible[1] & ~eligible[0];
        grant[2] = eligible[2] & ~eligible[0] & ~eligible[1];
      end
    endcase
  end

  // head select
  always_comb begin
    pick_hit = '0;
    for (int port = 0; port < 3; port++) begin
      pick_hit = pick_hit | ({32{grant[port]}} & head_hit[port]);
    end
  end

  assign pop          = grant;
  assign pick_valid   = |grant;
  assign read_valid   = pick_valid;
  assign read_channel = pick_hit[31:22];
  assign read_segment = pick_hit[8];

  // macro clock requests from the head registers
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_request[bank] = 1'b0;
      for (int port = 0; port < 3; port++) begin
        bank_request[bank] = bank_request[bank] | (head_valid[port] & (head_hit[port][23:22] == bank[1:0]));
      end
    end
  end

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      last_port <= 2'd2;
    end else if (pick_valid) begin
      last_port <= {grant[2], grant[1]};
    end
  end

  // ==========================================================================
  // Output credit
  // ==========================================================================

  always_comb begin
    lane_count_next = lane_count;
    if (pick_valid && !lane_exit) begin
      lane_count_next = lane_count + 4'd1;
    end else if (!pick_valid && lane_exit) begin
      lane_count_next = lane_count - 4'd1;
    end
  end

  assign credit_sum = {2'b00, lane_count_next} + {1'b0, out_level};

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_count       <= '0;
      lane_idle        <= 1'b1;
      credit_available <= 1'b1;
    end else begin
      lane_count       <= lane_count_next;
      lane_idle        <= (lane_count_next == 4'd0);
      credit_available <= (credit_sum <= CREDIT_LIMIT);
    end
  end

  assign lane_empty = lane_idle & ~pick_valid;

  // ==========================================================================
  // Hit counter
  // ==========================================================================

  // The count follows the pick by one cycle to keep the incrementer off the
  // pick path.
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      picked <= 1'b0;
    end else begin
      picked <= pick_valid;
    end
  end

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 32'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample reset_n synchronously, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  a_one_grant : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $onehot0(grant));
  a_lane_bound : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    lane_count <= 4'd8);

endmodule
