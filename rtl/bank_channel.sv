// ----------------------------------------------------------------------------
// bank_channel.sv    Banks of one macro channel with read capture
// ----------------------------------------------------------------------------

module bank_channel #(
  parameter int BANKS         = 2,
  parameter int WIDTH         = 64,
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_enable,

  input  logic [BANKS-1:0]         bank_request,
  input  logic [BANKS-1:0]         read_select,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic [BANKS-1:0]         write_select,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_word,

  input  logic                     bist_enable,
  input  logic                     bist_memory_enable,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [ADDRESS_WIDTH-1:0] bist_address,
  input  logic                     bist_pattern,
  input  logic                     bist_compare,
  input  logic                     bist_expected,
  output logic [BANKS-1:0]         bist_fail
);

  logic             control_clock;
  logic             control_enable;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0] capture_loaded;
  logic [WIDTH-1:0] bank_data    [BANKS];
  logic [BANKS-1:0][WIDTH-1:0] capture_data;
  logic [WIDTH-1:0] bist_word;

  assign bist_word = {WIDTH{bist_pattern}};

  // ==========================================================================
  // Channel control registers
  // ==========================================================================

  assign control_enable = (|bank_request) | (|read_enable) | (|capture_loaded) | (|bist_fail) | bist_enable;

  clock_gate u_control_gate (
    .clock       (clock),
    .enable      (control_enable),
    .scan_enable (scan_enable),
    .gated_clock (control_clock)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                     memory_clock;
    logic                     row_clock;
    logic                     memory_enable;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [WIDTH-1:0]         capture_row;
    logic [WIDTH-1:0]         mismatch;

    // macro clock
    // The enable is decoded from the head registers, not from the grant,
    // so it runs beside the pick instead of after it.
    clock_gate u_memory_gate (
      .clock       (clock),
      .enable      (bank_request[bank] | write_select[bank] | bist_memory_enable),
      .scan_enable (scan_enable),
      .gated_clock (memory_clock)
    );

    // address select
    assign memory_enable = read_select[bank] | write_select[bank];
    assign address       = write_select[bank] ? write_address : read_address;

    if (WIDTH == 64) begin : g_coef
      sram_coef u_sram (
        .clock              (memory_clock),
        .memory_enable      (memory_enable),
        .write_enable       (write_select[bank]),
        .read_enable        (~write_select[bank]),
        .address            (address),
        .write_data         (write_data),
        .read_data          (bank_data[bank]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    (bist_word)
      );
    end else begin : g_param
      sram_param u_sram (
        .clock              (memory_clock),
        .memory_enable      (memory_enable),
        .write_enable       (write_select[bank]),
        .read_enable        (~write_select[bank]),
        .address            (address),
        .write_data         (write_data),
        .read_data          (bank_data[bank]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    (bist_word)
      );
    end

    // read tracking
    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        read_enable[bank]    <= 1'b0;
        capture_loaded[bank] <= 1'b0;
      end else begin
        read_enable[bank]    <= read_select[bank] | (bist_memory_enable & bist_read);
        capture_loaded[bank] <= read_enable[bank];
      end
    end

    // capture row
    clock_gate u_row_gate (
      .clock       (control_clock),
      .enable      (read_enable[bank]),
      .scan_enable (scan_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock or negedge reset_n) begin
      if (!reset_n) begin
        capture_row <= '0;
      end else begin
        capture_row <= bank_data[bank];
      end
    end

    assign capture_data[bank] = capture_row;

    // march compare
    assign mismatch = capture_row ^ {WIDTH{bist_expected}};

    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        bist_fail[bank] <= 1'b0;
      end else begin
        bist_fail[bank] <= bist_compare & capture_loaded[bank] & (|mismatch);
      end
    end

    // access checks
    // The checks sample reset_n synchronously, which is intended.
    /* verilator lint_off SYNCASYNCNET */
    a_single_access : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
      !(read_select[bank] && write_select[bank]));
    a_no_access_in_bist : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
      !(bist_enable && memory_enable));
  end

  // ==========================================================================
  // Bank select
  // ==========================================================================

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word = read_word | ({WIDTH{capture_loaded[bank]}} & capture_data[bank]);
    end
  end

endmodule
