// ----------------------------------------------------------------------------
// twc_core.sv    Core integration of every unit
// ----------------------------------------------------------------------------

module twc_core #(
  parameter int RX_DEPTH = 32
) (
  input  logic            core_clk,
  input  logic            link_clk,
  input  logic            ring_clk,
  input  logic            core_rst_n,
  input  logic            link_rst_n,
  input  logic            ring_rst_n,
  input  logic            test_mode,
  input  logic            scan_en,

  input  logic [2:0][7:0] hit_data,
  input  logic [2:0]      hit_frame,

  input  logic            ring_in,
  output logic            ring_out,

  output logic [23:0]     out_data,
  output logic            out_valid,
  output logic            out_clk,

  output logic [7:0]      scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clock;
  logic receive_clock;
  logic transmit_clock;
  logic ring_clock;

  assign core_clock = core_clk;

  clock_mux u_receive_clock_mux (
    .functional_clock (link_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (receive_clock)
  );

  clock_mux u_transmit_clock_mux (
    .functional_clock (link_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (transmit_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (ring_clock)
  );

  assign out_clk = transmit_clock;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic core_quiesce;
  logic receive_reset_n;
  logic transmit_reset_n;
  logic ring_reset_n;

  core_reset u_core_reset (
    .clock        (core_clock),
    .pad_reset_n  (core_rst_n),
    .test_mode    (test_mode),
    .core_quiesce (core_quiesce),
    .reset_n      (core_reset_n)
  );

  reset_synchronizer u_receive_reset (
    .clock       (receive_clock),
    .pad_reset_n (link_rst_n),
    .test_mode   (test_mode),
    .reset_n     (receive_reset_n)
  );

  reset_synchronizer u_transmit_reset (
    .clock       (transmit_clock),
    .pad_reset_n (link_rst_n),
    .test_mode   (test_mode),
    .reset_n     (transmit_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock       (ring_clock),
    .pad_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // ==========================================================================
  // Hit ports
  // ==========================================================================

  logic [2:0]       head_valid;
  logic [2:0][31:0] head_hit;
  logic [2:0]       pop;
  logic [2:0][7:0]  rx_malformed;
  logic [2:0][7:0]  rx_dropped;

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic        hit_valid;
    logic [31:0] hit_word;
    logic        malformed;
    logic        assembling;
    logic        busy;

    link_rx u_link_rx (
      .clock       (receive_clock),
      .reset_n     (receive_reset_n),
      .scan_enable (scan_en),
      .beat_data   (hit_data[p]),
      .beat_frame  (hit_frame[p]),
      .hit_valid   (hit_valid),
      .hit_word    (hit_word),
      .malformed   (malformed),
      .assembling  (assembling),
      .busy        (busy)
    );

    rx_fifo #(
      .RX_DEPTH (RX_DEPTH)
    ) u_rx_fifo (
      .scan_enable  (scan_en),
      .link_clock   (receive_clock),
      .link_reset_n (receive_reset_n),
      .hit_valid    (hit_valid),
      .hit_word     (hit_word),
      .malformed    (malformed),
      .assembling   (assembling),
      .busy         (busy),
      .core_clock   (core_clock),
      .core_reset_n (core_reset_n),
      .head_valid   (head_valid[p]),
      .head_hit     (head_hit[p]),
      .pop          (pop[p]),
      .rx_malformed (rx_malformed[p]),
      .rx_dropped   (rx_dropped[p])
    );
  end

  // ==========================================================================
  // Merger
  // ==========================================================================

  logic        pick_valid;
  logic [31:0] pick_hit;
  logic        read_valid;
  logic [9:0]  read_channel;
  logic        read_segment;
  logic [3:0]  bank_request;
  logic [3:0]  bank_lock;
  logic        bist_request;
  logic        lane_exit;
  logic [4:0]  out_level;
  logic        lane_empty;
  logic [31:0] hit_count;

  hit_merger u_hit_merger (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .core_quiesce (core_quiesce),
    .head_valid   (head_valid),
    .head_hit     (head_hit),
    .pop          (pop),
    .bank_lock    (bank_lock),
    .bist_request (bist_request),
    .lane_exit    (lane_exit),
    .out_level    (out_level),
    .pick_valid   (pick_valid),
    .pick_hit     (pick_hit),
    .read_valid   (read_valid),
    .read_channel (read_channel),
    .read_segment (read_segment),
    .bank_request (bank_request),
    .lane_empty   (lane_empty),
    .hit_count    (hit_count)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        write_valid;
  logic [1:0]  write_bank;
  logic        write_kind;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] coef_word;
  logic [31:0] param_word;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_pattern;
  logic        bist_compare;
  logic        bist_expected;
  logic [7:0]  bist_fail;

  bank_array u_bank_array (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .read_valid         (read_valid),
    .read_channel       (read_channel),
    .read_segment       (read_segment),
    .bank_request       (bank_request),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_kind         (write_kind),
    .write_address      (write_address),
    .write_data         (write_data),
    .coef_word          (coef_word),
    .param_word         (param_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail)
  );

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic [2:0]        track_shift;
  logic              out_write;
  logic [23:0]       out_word;
  logic [15:0][15:0] phase;

  correction_lane u_correction_lane (
    .clock       (core_clock),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .head_pending (|head_valid),
    .pick_valid  (pick_valid),
    .pick_hit    (pick_hit),
    .coef_word   (coef_word),
    .param_word  (param_word),
    .track_shift (track_shift),
    .lane_exit   (lane_exit),
    .out_write   (out_write),
    .out_word    (out_word),
    .phase       (phase)
  );

  // ==========================================================================
  // Output port
  // ==========================================================================

  logic [15:0] out_dropped;
  logic        out_read_valid;
  logic [23:0] out_read_word;
  logic        out_read;

  out_fifo u_out_fifo (
    .scan_enable  (scan_en),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .lane_exit    (lane_exit),
    .lane_busy    (!lane_empty),
    .out_write    (out_write),
    .out_word     (out_word),
    .out_level    (out_level),
    .out_dropped  (out_dropped),
    .link_clock   (transmit_clock),
    .link_reset_n (transmit_reset_n),
    .read_valid   (out_read_valid),
    .read_word    (out_read_word),
    .read         (out_read)
  );

  link_tx u_link_tx (
    .clock       (transmit_clock),
    .reset_n     (transmit_reset_n),
    .scan_enable (scan_en),
    .read_valid  (out_read_valid),
    .read_word   (out_read_word),
    .read        (out_read),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic        command_received;
  logic [47:0] command_frame;
  logic        ring_response_start;
  logic [3:0]  ring_response_status;
  logic [31:0] ring_response_data;
  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        response_valid;
  logic [3:0]  response_status;
  logic [31:0] response_data;

  ring_node u_ring_node (
    .clock            (ring_clock),
    .reset_n          (ring_reset_n),
    .scan_enable      (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .command_received (command_received),
    .command_frame    (command_frame),
    .response_start   (ring_response_start),
    .response_status  (ring_response_status),
    .response_data    (ring_response_data)
  );

  mailbox u_mailbox (
    .scan_enable          (scan_en),
    .ring_clock           (ring_clock),
    .ring_reset_n         (ring_reset_n),
    .command_received     (command_received),
    .command_frame        (command_frame),
    .ring_response_start  (ring_response_start),
    .ring_response_status (ring_response_status),
    .ring_response_data   (ring_response_data),
    .core_clock           (core_clock),
    .core_reset_n         (core_reset_n),
    .core_quiesce         (core_quiesce),
    .command_valid        (command_valid),
    .command_opcode       (command_opcode),
    .command_address      (command_address),
    .command_data         (command_data),
    .response_valid       (response_valid),
    .response_status      (response_status),
    .response_data        (response_data)
  );

  // ==========================================================================
  // Update engine and registers
  // ==========================================================================

  logic             register_write;
  logic [11:0]      register_address;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             register_error;
  logic [3:0][31:0] coef_stage;
  logic             update_idle;
  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic             bist_failed;
  logic             identity;
  logic [7:0][31:0] bist_result;

  update_engine u_update_engine (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .core_quiesce        (core_quiesce),
    .command_valid       (command_valid),
    .command_opcode      (command_opcode),
    .command_address     (command_address),
    .command_data        (command_data),
    .response_valid      (response_valid),
    .response_status     (response_status),
    .response_data       (response_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .coef_stage          (coef_stage),
    .bist_request        (bist_request),
    .update_idle         (update_idle),
    .bank_lock           (bank_lock),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_kind          (write_kind),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  register_file u_register_file (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .coef_stage          (coef_stage),
    .track_shift         (track_shift),
    .bist_start          (bist_start),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_failed         (bist_failed),
    .identity            (identity),
    .bist_result         (bist_result),
    .rx_malformed        (rx_malformed),
    .rx_dropped          (rx_dropped),
    .out_dropped         (out_dropped),
    .hit_count           (hit_count),
    .phase               (phase)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist u_mbist (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .core_quiesce       (core_quiesce),
    .bist_start         (bist_start),
    .lane_empty         (lane_empty),
    .update_idle        (update_idle),
    .write_valid        (write_valid),
    .bist_request       (bist_request),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .identity           (identity),
    .bist_result        (bist_result),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Driven low here; the chains are stitched onto these ports after placement.
  assign scan_out = '0;

endmodule
