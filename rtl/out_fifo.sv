// ----------------------------------------------------------------------------
// out_fifo.sv    Output FIFO from core clock to transmit clock
// ----------------------------------------------------------------------------

module out_fifo (
  input  logic        scan_enable,

  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        lane_exit,
  input  logic        lane_busy,
  input  logic        out_write,
  input  logic [23:0] out_word,
  output logic [4:0]  out_level,
  output logic [15:0] out_dropped,

  input  logic        link_clock,
  input  logic        link_reset_n,
  output logic        read_valid,
  output logic [23:0] read_word,
  input  logic        read
);

  localparam int DEPTH = 16;
  localparam int AW    = 4;

  function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [AW:0] binary_to_gray(input logic [AW:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic [2:0] core_levels;
  logic [2:0] link_levels;
  logic       core_run;
  logic       core_run_next;
  logic       core_clearing;
  logic       link_run;
  logic       link_clearing;

  // Handshake outputs this block does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic       core_own_clearing;
  logic       core_other_running;
  logic       link_run_next;
  logic       link_own_clearing;
  logic       link_other_running;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_bridge u_core_bridge (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .other_levels  (link_levels),
    .own_levels    (core_levels),
    .run           (core_run),
    .run_next      (core_run_next),
    .clearing      (core_clearing),
    .own_clearing  (core_own_clearing),
    .other_running (core_other_running)
  );

  reset_bridge u_link_bridge (
    .clock         (link_clock),
    .reset_n       (link_reset_n),
    .other_levels  (core_levels),
    .own_levels    (link_levels),
    .run           (link_run),
    .run_next      (link_run_next),
    .clearing      (link_clearing),
    .own_clearing  (link_own_clearing),
    .other_running (link_other_running)
  );

  // ==========================================================================
  // Core half: write
  // ==========================================================================

  logic [AW:0] write_gray;
  logic [AW:0] write_binary;
  logic [AW:0] write_binary_next;
  logic [AW:0] read_gray;
  logic [AW:0] read_gray_core;
  logic [AW:0] read_binary_core;
  logic        full;
  logic        write;
  logic        refuse;
  logic [4:0]  level_next;
  logic        write_pointer_clock;
  logic        level_clock;
  logic        dropped_clock;

  // The read pointer can move only while the core half sees words in the
  // FIFO, so its synchronizer is clocked only then and while out of RUN.
  logic read_sync_clock;

  clock_gate u_read_sync_gate (
    .clock       (core_clock),
    .enable      ((write_gray != read_gray_core) || !core_run),
    .scan_enable (scan_enable),
    .gated_clock (read_sync_clock)
  );

  synchronizer #(
    .WIDTH (AW + 1)
  ) u_read_sync (
    .clock    (read_sync_clock),
    .reset_n  (core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  // A hit in the lane, as one flop for the link half, which wakes its
  // write-pointer synchronizer at least seven core cycles before the write.
  logic busy_q;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= lane_busy;
    end
  end

  assign write_binary      = gray_to_binary(write_gray);
  assign read_binary_core  = gray_to_binary(read_gray_core);
  assign full              = (write_gray == {~read_gray_core[AW:AW-1], read_gray_core[AW-2:0]});
  assign write             = out_write && core_run && !full;
  assign write_binary_next = write ? write_binary + 1'b1 : write_binary;

  clock_gate u_write_pointer_gate (
    .clock       (core_clock),
    .enable      (core_clearing || write),
    .scan_enable (scan_enable),
    .gated_clock (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (core_clearing) begin
      write_gray <= '0;
    end else begin
      write_gray <= binary_to_gray(write_binary_next);
    end
  end

  // The level includes this cycle's write, so credit never counts a word
  // twice or not at all.
  assign level_next = core_run_next ? (write_binary_next - read_binary_core) : 5'd0;

  clock_gate u_level_gate (
    .clock       (core_clock),
    .enable      (level_next != out_level),
    .scan_enable (scan_enable),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_level <= '0;
    end else begin
      out_level <= level_next;
    end
  end

  // Refused words
  assign refuse = out_write && !write;

  clock_gate u_dropped_gate (
    .clock       (core_clock),
    .enable      (refuse),
    .scan_enable (scan_enable),
    .gated_clock (dropped_clock)
  );

  always_ff @(posedge dropped_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_dropped <= '0;
    end else if (out_dropped != 16'hFFFF) begin
      out_dropped <= out_dropped + 16'd1;
    end
  end

  // Entries
  logic             unit_clock;
  logic [DEPTH-1:0] entry_clock;
  logic [23:0]      entry [DEPTH];

  clock_gate u_unit_gate (
    .clock       (core_clock),
    .enable      (lane_exit),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [23:0] value;

    clock_gate u_gate (
      .clock       (unit_clock),
      .enable      (write && (write_binary[AW-1:0] == i[AW-1:0])),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= out_word;
    end

    assign entry[i] = value;
  end

  // ==========================================================================
  // Link half: read
  // ==========================================================================

  logic [AW:0] read_binary;
  logic [AW:0] write_gray_link;
  logic        read_pointer_clock;

  // The write pointer is sampled while the lane holds hits, while out of RUN
  // and for three cycles after either. The busy flop rises 60.9 ns before the
  // first write and reaches the gate within 38 ns at the 8 ns crossing bound.
  logic       busy_link;
  logic       write_sync_clock;
  logic [1:0] write_sync_tail;

  synchronizer #(
    .WIDTH (1)
  ) u_busy_sync (
    .clock    (link_clock),
    .reset_n  (link_reset_n),
    .data_in  (busy_q),
    .data_out (busy_link)
  );

  clock_gate u_write_sync_gate (
    .clock       (link_clock),
    .enable      (busy_link || !link_run || (write_sync_tail != 2'd0)),
    .scan_enable (scan_enable),
    .gated_clock (write_sync_clock)
  );

  always_ff @(posedge write_sync_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_sync_tail <= 2'd3;
    end else if (busy_link || !link_run) begin
      write_sync_tail <= 2'd3;
    end else begin
      write_sync_tail <= write_sync_tail - 2'd1;
    end
  end

  synchronizer #(
    .WIDTH (AW + 1)
  ) u_write_sync (
    .clock    (write_sync_clock),
    .reset_n  (link_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_link)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign read_valid  = link_run && (read_gray != write_gray_link);
  assign read_word   = entry[read_binary[AW-1:0]];

  clock_gate u_read_pointer_gate (
    .clock       (link_clock),
    .enable      (link_clearing || (read && read_valid)),
    .scan_enable (scan_enable),
    .gated_clock (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (link_clearing) begin
      read_gray <= '0;
    end else begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

endmodule
