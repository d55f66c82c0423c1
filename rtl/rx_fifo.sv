// ----------------------------------------------------------------------------
// rx_fifo.sv    Receive FIFO from link clock to core clock
// ----------------------------------------------------------------------------

module rx_fifo #(
  parameter int RX_DEPTH = 16
) (
  input  logic        scan_enable,

  input  logic        link_clock,
  input  logic        link_reset_n,
  input  logic        hit_valid,
  input  logic [31:0] hit_word,
  input  logic        malformed,
  input  logic        assembling,
  input  logic        busy,

  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic        head_valid,
  output logic [31:0] head_hit,
  input  logic        pop,
  output logic [7:0]  rx_malformed,
  output logic [7:0]  rx_dropped
);

  // ==========================================================================
  // Depth check
  // ==========================================================================

  // Only a power of two keeps one bit change per Gray step across the wrap.
  // Any other depth instantiates a module that does not exist.
  if ((RX_DEPTH != 8) && (RX_DEPTH != 16) && (RX_DEPTH != 32)) begin : g_depth_check
    rx_depth_must_be_8_16_or_32 u_unsupported_depth ();
  end

  localparam int AW = $clog2(RX_DEPTH);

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

  function automatic logic [7:0] count_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Saturates at 255 (Gray 8'h80)
  function automatic logic [7:0] count_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary = count_to_binary(gray);
    if (binary == 8'hFF) begin
      return gray;
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic [2:0] link_levels;
  logic [2:0] core_levels;
  logic       link_run;
  logic       link_clearing;
  logic       link_own_clearing;
  logic       core_run;
  logic       core_run_next;
  logic       core_clearing;

  // Handshake outputs this block does not need
  /* verilator lint_off UNUSEDSIGNAL */
  logic       link_run_next;
  logic       link_other_running;
  logic       core_own_clearing;
  logic       core_other_running;
  /* verilator lint_on UNUSEDSIGNAL */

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

  // ==========================================================================
  // Link half: write
  // ==========================================================================

  logic [AW:0]         write_gray;
  logic [AW:0]         write_binary;
  logic [AW:0]         read_gray;
  logic [AW:0]         read_gray_link;
  logic                full;
  logic                write;
  logic                refuse;
  logic                unit_clock;
  logic                write_pointer_clock;
  logic [RX_DEPTH-1:0] entry_clock;
  logic [31:0]         entry [RX_DEPTH];

  clock_gate u_unit_gate (
    .clock       (link_clock),
    .enable      (assembling),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // Clocked only while a hit is assembled. A write needs three beats of
  // assembly before it, so the sample that decides full is taken on the same
  // edge as with a free-running synchronizer.
  synchronizer #(
    .WIDTH (AW + 1)
  ) u_read_sync (
    .clock    (unit_clock),
    .reset_n  (link_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_link)
  );

  assign write_binary = gray_to_binary(write_gray);
  assign full         = (write_gray == {~read_gray_link[AW:AW-1], read_gray_link[AW-2:0]});
  assign write        = hit_valid && link_run && !full;
  assign refuse       = hit_valid && !write;

  clock_gate u_write_pointer_gate (
    .clock       (link_clock),
    .enable      (link_clearing || write),
    .scan_enable (scan_enable),
    .gated_clock (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (link_clearing) begin
      write_gray <= '0;
    end else begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  // Entries
  for (genvar i = 0; i < RX_DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clock       (unit_clock),
      .enable      (write && (write_binary[AW-1:0] == i[AW-1:0])),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= hit_word;
    end

    assign entry[i] = value;
  end

  // Counters
  logic [7:0] malformed_gray;
  logic [7:0] dropped_gray;
  logic       count_event;
  logic       count_flip;
  logic       count_toggle;
  logic       count_recent;
  logic       count_pending;
  logic       count_clock;

  assign count_event = malformed || refuse || count_pending;
  assign count_flip  = count_event && !count_recent;

  clock_gate u_count_gate (
    .clock       (link_clock),
    .enable      (malformed || refuse || link_own_clearing || count_pending || count_recent),
    .scan_enable (scan_enable),
    .gated_clock (count_clock)
  );

  // Cleared only when the link domain itself was reset, never by the core.
  always_ff @(posedge count_clock) begin
    if (link_own_clearing) begin
      malformed_gray <= '0;
      dropped_gray   <= '0;
    end else begin
      if (malformed) begin
        malformed_gray <= count_increment(malformed_gray);
      end
      if (refuse) begin
        dropped_gray <= count_increment(dropped_gray);
      end
    end
  end

  // The toggle flips at most every second link cycle, so the core samples
  // every level. A count in the cycle after a flip is signalled one cycle
  // later.
  always_ff @(posedge count_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      count_toggle  <= 1'b0;
      count_recent  <= 1'b0;
      count_pending <= 1'b0;
    end else begin
      count_toggle  <= count_toggle ^ count_flip;
      count_recent  <= count_flip;
      count_pending <= count_event && !count_flip;
    end
  end

  // ==========================================================================
  // Core half: read and head register
  // ==========================================================================

  logic [AW:0] read_binary;
  logic [AW:0] write_gray_core;
  logic        more;
  logic        load;
  logic        read_pointer_clock;
  logic        valid_clock;
  logic        head_clock;

  // The write pointer is sampled only while a hit is on its way, while the
  // half is out of RUN, and for three cycles after either. The link half's
  // busy flop rises at the edge that samples the first beat, 40 ns before
  // the write, and reaches the gate in at most 34.1 ns through its own
  // synchronizer and the 8 ns crossing bound, so no write is seen later.
  logic       busy_core;
  logic       write_sync_enable;
  logic       write_sync_clock;
  logic [1:0] write_sync_tail;

  synchronizer #(
    .WIDTH (1)
  ) u_busy_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (busy),
    .data_out (busy_core)
  );

  assign write_sync_enable = busy_core || !core_run || (write_sync_tail != 2'd0);

  clock_gate u_write_sync_gate (
    .clock       (core_clock),
    .enable      (write_sync_enable),
    .scan_enable (scan_enable),
    .gated_clock (write_sync_clock)
  );

  always_ff @(posedge write_sync_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_sync_tail <= 2'd3;
    end else if (busy_core || !core_run) begin
      write_sync_tail <= 2'd3;
    end else begin
      write_sync_tail <= write_sync_tail - 2'd1;
    end
  end

  synchronizer #(
    .WIDTH (AW + 1)
  ) u_write_sync (
    .clock    (write_sync_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign more        = core_run && (read_gray != write_gray_core);
  assign load        = more && (!head_valid || pop);

  // The gate enables leave out pop, which comes late from the pick.
  clock_gate u_read_pointer_gate (
    .clock       (core_clock),
    .enable      (core_clearing || more),
    .scan_enable (scan_enable),
    .gated_clock (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (core_clearing) begin
      read_gray <= '0;
    end else if (load) begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  clock_gate u_valid_gate (
    .clock       (core_clock),
    .enable      (head_valid || more || !core_run_next),
    .scan_enable (scan_enable),
    .gated_clock (valid_clock)
  );

  always_ff @(posedge valid_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (!core_run_next) begin
      head_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= more;
    end
  end

  clock_gate u_head_gate (
    .clock       (core_clock),
    .enable      (more),
    .scan_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (load) begin
      head_hit <= entry[read_binary[AW-1:0]];
    end
  end

  // ==========================================================================
  // Core half: counters
  // ==========================================================================

  logic        toggle_core;
  logic        toggle_seen;
  logic        count_change;
  logic        count_start;
  logic [1:0]  count_window;
  logic        count_core_clock;
  logic [15:0] counts_core;
  logic        sample_safe;
  logic        settled_safe;
  logic [15:0] counts_held;

  synchronizer #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (count_toggle),
    .data_out (toggle_core)
  );

  // Open for three edges after a toggle change and on the return to RUN: one
  // to sample the counters, one to settle the sample and one to hold it.
  assign count_change = (toggle_core != toggle_seen);
  assign count_start  = !core_run && core_run_next;

  clock_gate u_count_core_gate (
    .clock       (core_clock),
    .enable      (count_change || count_start || (count_window != 2'd0)),
    .scan_enable (scan_enable),
    .gated_clock (count_core_clock)
  );

  synchronizer #(
    .WIDTH (16)
  ) u_count_sync (
    .clock    (count_core_clock),
    .reset_n  (core_reset_n),
    .data_in  ({malformed_gray, dropped_gray}),
    .data_out (counts_core)
  );

  // Only a sample taken on an edge into RUN reaches the held copy. The link
  // half clears its counters only after this half has stopped, and this half
  // returns to RUN only after that clear, so such a sample is never torn.
  always_ff @(posedge count_core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      toggle_seen  <= 1'b0;
      count_window <= '0;
      sample_safe  <= 1'b0;
      settled_safe <= 1'b0;
    end else begin
      toggle_seen  <= toggle_core;
      count_window <= (count_change || count_start) ? 2'd2 : count_window - 2'd1;
      sample_safe  <= core_run_next;
      settled_safe <= sample_safe;
    end
  end

  always_ff @(posedge count_core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      counts_held <= '0;
    end else if (settled_safe) begin
      counts_held <= counts_core;
    end
  end

  assign rx_malformed = count_to_binary(counts_held[15:8]);
  assign rx_dropped   = count_to_binary(counts_held[7:0]);

endmodule
