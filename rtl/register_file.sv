// ----------------------------------------------------------------------------
// register_file.sv    Ring-visible registers and read multiplexer
// ----------------------------------------------------------------------------

module register_file (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic              register_write,
  input  logic [11:0]       register_address,
  input  logic [31:0]       register_write_data,
  output logic [31:0]       register_read_data,
  output logic              register_error,

  output logic [3:0][31:0]  coef_stage,
  output logic [2:0]        track_shift,
  output logic              bist_start,

  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_failed,
  input  logic              identity,
  input  logic [7:0][31:0]  bist_result,

  input  logic [2:0][7:0]   rx_malformed,
  input  logic [2:0][7:0]   rx_dropped,
  input  logic [15:0]       out_dropped,
  input  logic [31:0]       hit_count,
  input  logic [15:0][15:0] phase
);

  localparam logic [31:0] DEVICE_ID = 32'h5457_4301;

  localparam logic [11:0] ADDRESS_CONTROL      = 12'h002;
  localparam logic [11:0] ADDRESS_BIST_START   = 12'h003;
  localparam logic [11:0] ADDRESS_OUT_DROPPED  = 12'h018;
  localparam logic [11:0] ADDRESS_HIT_COUNT    = 12'h019;

  logic       unit_clock;
  logic       control_write;
  logic [3:0] stage_write;
  logic       mapped;
  logic       writable;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (register_write | bist_start),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  always_comb begin
    mapped = 1'b0;
    if (register_address[11:6] == 6'd0) begin
      case (register_address[5:3])
        3'd0    : mapped = 1'b1;
        3'd2    : mapped = (register_address[1:0] != 2'd3);
        3'd3    : mapped = (register_address[2:0] <= 3'd1);
        3'd4,
        3'd5,
        3'd6    : mapped = 1'b1;
        default : mapped = 1'b0;
      endcase
    end
  end

  assign writable       = (register_address == ADDRESS_CONTROL)
                        || (register_address == ADDRESS_BIST_START)
                        || (register_address[11:2] == 10'h001);
  assign register_error = ~mapped | (register_write & ~writable);

  assign control_write = register_write & (register_address == ADDRESS_CONTROL);

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      stage_write[word] = register_write & (register_address == 12'h004 + 12'(word));
    end
  end

  // ==========================================================================
  // Control and BIST start
  // ==========================================================================

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      track_shift <= 3'd4;
      bist_start  <= 1'b0;
    end else begin
      if (control_write) begin
        track_shift <= register_write_data[2:0];
      end
      bist_start <= register_write & (register_address == ADDRESS_BIST_START) & register_write_data[0];
    end
  end

  // ==========================================================================
  // Coefficient stage
  // ==========================================================================

  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic        stage_clock;
    logic [31:0] stage_word;

    clock_gate u_stage_gate (
      .clock       (unit_clock),
      .enable      (stage_write[word]),
      .scan_enable (scan_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= register_write_data;
      end
    end

    assign coef_stage[word] = stage_word;
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [3:0][7:0] malformed_by_port;
  logic [3:0][7:0] dropped_by_port;

  assign malformed_by_port = {8'd0, rx_malformed};
  assign dropped_by_port   = {8'd0, rx_dropped};

  always_comb begin
    register_read_data = '0;
    case (register_address[5:4])
      2'd0 : begin
        case (register_address[2:0])
          3'd0    : register_read_data = DEVICE_ID;
          3'd1    : register_read_data = {28'd0, identity, bist_failed, bist_done, bist_running};
          3'd2    : register_read_data = {29'd0, track_shift};
          3'd4    : register_read_data = coef_stage[0];
          3'd5    : register_read_data = coef_stage[1];
          3'd6    : register_read_data = coef_stage[2];
          3'd7    : register_read_data = coef_stage[3];
          default : register_read_data = '0;
        endcase
      end
      2'd1 : begin
        if (register_address == ADDRESS_OUT_DROPPED) begin
          register_read_data = {16'd0, out_dropped};
        end else if (register_address == ADDRESS_HIT_COUNT) begin
          register_read_data = hit_count;
        end else if (register_address[3:2] == 2'd0 && register_address[1:0] != 2'd3) begin
          register_read_data = {24'd0, malformed_by_port[register_address[1:0]]};
        end else if (register_address[3:2] == 2'd1 && register_address[1:0] != 2'd3) begin
          register_read_data = {24'd0, dropped_by_port[register_address[1:0]]};
        end
      end
      2'd2 : register_read_data = {{16{phase[register_address[3:0]][15]}}, phase[register_address[3:0]]};
      2'd3 : begin
        if (register_address[3] == 1'b0) begin
          register_read_data = bist_result[register_address[2:0]];
        end
      end
      default : register_read_data = '0;
    endcase

    if (!mapped) begin
      register_read_data = '0;
    end
  end

endmodule
