// ----------------------------------------------------------------------------
// bank_array.sv    Coefficient and parameter banks in three channels
// ----------------------------------------------------------------------------

module bank_array (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        read_valid,
  input  logic [9:0]  read_channel,
  input  logic        read_segment,
  input  logic [3:0]  bank_request,

  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic        write_kind,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] coef_word,
  output logic [31:0] param_word,

  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_expected,
  output logic [7:0]  bist_fail
);

  logic [3:0]  read_select;
  logic [3:0]  coef_write_select;
  logic [3:0]  param_write_select;
  logic [8:0]  coef_read_address;
  logic [7:0]  param_read_address;
  logic        param_bist_enable;
  logic [63:0] channel_a_word;
  logic [63:0] channel_b_word;

  // ==========================================================================
  // Bank decode
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_select[bank]        = read_valid & (read_channel[1:0] == bank[1:0]);
      coef_write_select[bank]  = write_valid & ~write_kind & (write_bank == bank[1:0]);
      param_write_select[bank] = write_valid & write_kind & (write_bank == bank[1:0]);
    end
  end

  assign coef_read_address  = {read_channel[9:2], read_segment};
  assign param_read_address = read_channel[9:2];

  // Parameter banks hold 256 words, so the march skips them above address 255.
  assign param_bist_enable = bist_memory_enable & ~bist_address[8];

  // ==========================================================================
  // Channels
  // ==========================================================================

  bank_channel #(
    .BANKS         (2),
    .WIDTH         (64),
    .ADDRESS_WIDTH (9)
  ) u_channel_a (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .bank_request       (bank_request[1:0]),
    .read_select        (read_select[1:0]),
    .read_address       (coef_read_address),
    .write_select       (coef_write_select[1:0]),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_word          (channel_a_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail[1:0])
  );

  bank_channel #(
    .BANKS         (2),
    .WIDTH         (64),
    .ADDRESS_WIDTH (9)
  ) u_channel_b (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .bank_request       (bank_request[3:2]),
    .read_select        (read_select[3:2]),
    .read_address       (coef_read_address),
    .write_select       (coef_write_select[3:2]),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_word          (channel_b_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail[3:2])
  );

  bank_channel #(
    .BANKS         (4),
    .WIDTH         (32),
    .ADDRESS_WIDTH (8)
  ) u_channel_c (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .bank_request       (bank_request),
    .read_select        (read_select),
    .read_address       (param_read_address),
    .write_select       (param_write_select),
    .write_address      (write_address[7:0]),
    .write_data         (write_data[31:0]),
    .read_word          (param_word),
    .bist_enable        (bist_enable),
    .bist_memory_enable (param_bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[7:0]),
    .bist_pattern       (bist_pattern),
    .bist_compare       (bist_compare),
    .bist_expected      (bist_expected),
    .bist_fail          (bist_fail[7:4])
  );

  // ==========================================================================
  // Channel select
  // ==========================================================================

  // Only the channel that captured this hit's word holds a nonzero output.
  assign coef_word = channel_a_word | channel_b_word;

endmodule
