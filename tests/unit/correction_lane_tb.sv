// ----------------------------------------------------------------------------
// correction_lane_tb.sv    Random hits against the correction arithmetic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module correction_lane_tb;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_enable = 1'b0;
  logic              pick_valid = 1'b0;
  logic [31:0]       pick_hit = '0;
  logic [63:0]       coef_word = '0;
  logic [31:0]       param_word = '0;
  logic [2:0]        track_shift = 3'd4;
  logic              lane_exit;
  logic              out_write;
  logic [23:0]       out_word;
  logic [15:0][15:0] phase;

  correction_lane dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .head_pending (pick_valid),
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

  always #5 clock = ~clock;

  // ==========================================================================
  // Memories and reference state
  // ==========================================================================

  logic [63:0] coef_memory  [2048];
  logic [31:0] param_memory [1024];
  logic [15:0] model_phase  [16];

  // Per-cycle history, indexed by cycle modulo 16
  logic        history_valid    [16];
  logic [31:0] history_hit      [16];
  logic [23:0] history_expected [16];

  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  int     identity_checked = 0;
  int     reference_updates = 0;
  int     back_to_back_updates = 0;
  int     lane_clock_edges = 0;
  bit     identity_mode = 0;
  int     pick_percent = 100;
  longint last_update_cycle = -10;
  int     last_update_group = -1;

  always @(posedge dut.lane_clock) lane_clock_edges++;

  // ==========================================================================
  // Arithmetic reference
  // ==========================================================================

  function automatic longint signed_field(input logic [63:0] value, input int width);
    longint result;
    result = longint'(value & ((64'd1 << width) - 1));
    if (value[width-1]) begin
      result = result - (longint'(1) << width);
    end
    return result;
  endfunction

  // Returns the corrected word and, through error, the phase error e
  function automatic logic [23:0] model_word(input logic [31:0] hit, input logic [15:0] phase_value,
                                             output longint error);
    logic [63:0] coef;
    logic [31:0] param;
    longint      x;
    longint      arrival;
    longint      c3;
    longint      c2;
    longint      c1;
    longint      c0;
    longint      offset;
    longint      gain;
    longint      a1;
    longint      a2;
    longint      walk;
    longint      base;
    longint      drift;
    longint      t21;
    longint      result;

    coef    = coef_memory[{hit[31:22], hit[8]}];
    param   = param_memory[hit[31:22]];
    x       = longint'(hit[7:0]);
    arrival = longint'(hit[21:9]);
    c3      = signed_field(64'(coef[63:48]), 16);
    c2      = signed_field(64'(coef[47:32]), 16);
    c1      = signed_field(64'(coef[31:16]), 16);
    c0      = signed_field(64'(coef[15:0]), 16);
    offset  = signed_field(64'(param[31:16]), 16);
    gain    = signed_field(64'(param[15:5]), 11);

    a1   = ((c3 * x) >>> 8) + c2;
    a2   = ((a1 * x) >>> 8) + c1;
    walk = ((a2 * x) >>> 8) + c0;
    if (a1 >= 65536 || a1 < -65536 || a2 >= 131072 || a2 < -131072 || walk >= 262144 || walk < -262144) begin
      $display("ERROR: intermediate out of range: a1 %0d a2 %0d walk %0d", a1, a2, walk);
      errors++;
    end

    base   = (arrival * 256 - walk - offset * 32) & 64'h1F_FFFF;
    drift  = (gain * signed_field(64'(phase_value), 16)) >>> 9;
    t21    = (base - drift) & 64'h1F_FFFF;
    result = ((t21 + 64) >> 7) & 64'h3FFF;
    error  = signed_field(64'(base[15:0]), 16);
    return {hit[31:22], result[13:0]};
  endfunction

  function automatic logic [15:0] model_update(input logic [15:0] old_phase, input longint error,
                                               input logic [2:0] shift);
    longint old_value;
    longint residual;
    longint updated;
    old_value = signed_field(64'(old_phase), 16);
    residual  = error - old_value;
    updated   = old_value + (residual >>> shift);
    if (updated > 32767 || updated < -32768) begin
      $display("ERROR: phase update overflow: %0d", updated);
      errors++;
    end
    return updated[15:0];
  endfunction

  // ==========================================================================
  // Memory fill
  // ==========================================================================

  function automatic logic [15:0] random_coefficient();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 15) return 16'h8000;
    if (choice < 25) return 16'h7FFF;
    if (choice < 30) return 16'h0000;
    if (choice < 35) return 16'hFFFF;
    return 16'($urandom);
  endfunction

  function automatic logic [31:0] random_param();
    logic [15:0] offset;
    logic [10:0] gain;
    logic [3:0]  group;
    logic        reference;
    int          choice;
    choice = $urandom_range(0, 99);
    offset = (choice < 10) ? 16'h8000 : (choice < 20) ? 16'h7FFF : 16'($urandom);
    choice = $urandom_range(0, 99);
    gain = (choice < 15) ? 11'h400 : (choice < 30) ? 11'h3FF : 11'($urandom);
    group = ($urandom_range(0, 1) == 1) ? 4'($urandom_range(0, 2)) : 4'($urandom);
    reference = ($urandom_range(0, 99) < 30);
    return {offset, gain, group, reference};
  endfunction

  task automatic fill_memories(input bit zero);
    for (int index = 0; index < 2048; index++) begin
      coef_memory[index] = zero ? 64'd0
                         : {random_coefficient(), random_coefficient(), random_coefficient(), random_coefficient()};
    end
    for (int index = 0; index < 1024; index++) begin
      param_memory[index] = zero ? 32'd0 : random_param();
    end
  endtask

  function automatic logic [31:0] random_hit();
    logic [7:0] x;
    int         choice;
    choice = $urandom_range(0, 99);
    x = (choice < 10) ? 8'hFF : (choice < 15) ? 8'h00 : (choice < 20) ? 8'h01 : 8'($urandom);
    return {10'($urandom), 13'($urandom), 1'($urandom), x};
  endfunction

  // ==========================================================================
  // Cycle driver and checker
  // ==========================================================================

  task automatic clear_history();
    for (int index = 0; index < 16; index++) begin
      history_valid[index] = 1'b0;
    end
    for (int group = 0; group < 16; group++) begin
      model_phase[group] = '0;
    end
  endtask

  // Runs one cycle: drives inputs at the falling edge, checks the outputs of
  // the hit in cycle 7 and the phase registers, then steps the model for the
  // hit in cycle 6 with this cycle's track shift.
  task automatic run_cycle(input bit allow_pick, input bit hold_reset = 1'b0, input bit new_shift = 1'b0);
    int     slot;
    int     slot2;
    int     slot6;
    int     slot7;
    longint error;
    logic [31:0] hit;
    logic [3:0]  group;

    @(negedge clock);
    reset_n = !hold_reset;
    if (new_shift) begin
      track_shift = 3'($urandom);
    end
    if (hold_reset) begin
      clear_history();
    end
    slot  = int'(cycle % 16);
    slot2 = int'((cycle + 14) % 16);
    slot6 = int'((cycle + 10) % 16);
    slot7 = int'((cycle + 9) % 16);

    // Pick
    history_valid[slot] = allow_pick && reset_n && ($urandom_range(1, 100) <= pick_percent);
    history_hit[slot]   = random_hit();
    pick_valid = history_valid[slot];
    pick_hit   = history_valid[slot] ? history_hit[slot] : 32'($urandom);

    // Memory words arrive in cycle 2; anything else on the bus is noise
    if (history_valid[slot2]) begin
      hit        = history_hit[slot2];
      coef_word  = coef_memory[{hit[31:22], hit[8]}];
      param_word = param_memory[hit[31:22]];
    end else begin
      coef_word  = {$urandom, $urandom};
      param_word = $urandom;
    end

    #1;

    // Output of the cycle-7 hit
    if (out_write !== history_valid[slot7] || lane_exit !== history_valid[slot7]) begin
      $display("ERROR: cycle %0d: out_write %b lane_exit %b, expected %b", cycle, out_write, lane_exit, history_valid[slot7]);
      errors++;
    end else if (history_valid[slot7]) begin
      checked++;
      if (out_word !== history_expected[slot7]) begin
        $display("ERROR: cycle %0d: hit %h gave %h, expected %h", cycle, history_hit[slot7], out_word, history_expected[slot7]);
        errors++;
      end
      if (identity_mode) begin
        identity_checked++;
        if (out_word !== {history_hit[slot7][31:22], history_hit[slot7][21:9], 1'b0}) begin
          $display("ERROR: cycle %0d: identity correction gave %h for hit %h", cycle, out_word, history_hit[slot7]);
          errors++;
        end
      end
    end

    // Phase registers
    for (int group_index = 0; group_index < 16; group_index++) begin
      if (phase[group_index] !== model_phase[group_index]) begin
        $display("ERROR: cycle %0d: phase %0d is %h, expected %h", cycle, group_index, phase[group_index],
               model_phase[group_index]);
        errors++;
      end
    end

    // Model step for the cycle-6 hit
    if (history_valid[slot6]) begin
      hit   = history_hit[slot6];
      group = param_memory[hit[31:22]][4:1];
      history_expected[slot6] = model_word(hit, model_phase[group], error);
      if (param_memory[hit[31:22]][0]) begin
        model_phase[group] = model_update(model_phase[group], error, track_shift);
        reference_updates++;
        if (last_update_cycle == cycle - 1 && last_update_group == int'(group)) begin
          back_to_back_updates++;
        end
        last_update_cycle = cycle;
        last_update_group = int'(group);
      end
    end

    @(posedge clock);
    cycle++;
  endtask

  task automatic run_cycles(input int count, input int percent);
    pick_percent = percent;
    for (int index = 0; index < count; index++) begin
      run_cycle(1'b1, 1'b0, $urandom_range(0, 199) == 0);
    end
  endtask

  task automatic drain();
    for (int index = 0; index < 10; index++) begin
      run_cycle(1'b0);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    int edges_before;
    int reset_checked;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    clear_history();
    fill_memories(1'b1);
    repeat (3) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;

    // Zeroed memories give out = 2 * time
    identity_mode = 1;
    run_cycles(300, 100);
    drain();
    identity_mode = 0;

    // Random words at full, half and low pick rates
    fill_memories(1'b0);
    for (int round = 0; round < 20; round++) begin
      run_cycle(1'b1, 1'b0, 1'b1);
      run_cycles(500, 100);
      run_cycles(500, 50);
      run_cycles(300, 10);
    end
    drain();

    // Idle lane keeps its unit gate closed
    edges_before = lane_clock_edges;
    for (int index = 0; index < 50; index++) begin
      run_cycle(1'b0);
    end
    if (lane_clock_edges != edges_before) begin
      $display("ERROR: lane clock ran %0d times while idle", lane_clock_edges - edges_before);
      errors++;
    end
    if (lane_clock_edges == 0) begin
      $display("ERROR: lane clock never ran");
      errors++;
    end

    // Reset in mid-traffic, then a pick in the first cycle after it
    reset_checked = 0;
    for (int trial = 0; trial < 40; trial++) begin
      run_cycles($urandom_range(1, 12), 100);
      for (int index = 0; index < 3; index++) begin
        run_cycle(1'b0, 1'b1);
      end
      reset_checked++;
      run_cycles(20, 100);
    end
    drain();

    $display("hits checked %0d, identity %0d, reference updates %0d, back-to-back same group %0d, resets %0d",
             checked, identity_checked, reference_updates, back_to_back_updates, reset_checked);
    if (checked < 10000 || identity_checked < 250 || reference_updates < 1000 || back_to_back_updates < 50) begin
      $display("ERROR: too little coverage");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
