// ----------------------------------------------------------------------------
// core_reset_tb.sv    Core reset sequence and test bypass
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_reset_tb;

  logic clock = 1'b0;
  logic pad_reset_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_quiesce;
  logic reset_n;

  always #4.3475 clock = !clock;

  core_reset dut (
    .clock        (clock),
    .pad_reset_n  (pad_reset_n),
    .test_mode    (test_mode),
    .core_quiesce (core_quiesce),
    .reset_n      (reset_n)
  );

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Cycle counts of one sequence, from the request edge
  int cycle = 0;
  int request_cycle = -1;
  int quiesce_cycle = -1;
  int reset_cycle = -1;
  int release_cycle = -1;
  int reset_cycles = 0;

  always @(posedge clock) begin
    cycle++;
    if (dut.request && request_cycle < 0) begin
      request_cycle = cycle;
    end
    if (core_quiesce === 1'b1 && quiesce_cycle < 0) begin
      quiesce_cycle = cycle;
    end
    if (reset_n === 1'b0) begin
      reset_cycles++;
      if (reset_cycle < 0) begin
        reset_cycle = cycle;
      end
    end
    if (reset_n === 1'b1 && reset_cycle >= 0 && release_cycle < 0) begin
      release_cycle = cycle;
    end
  end

  task automatic clear_counts();
    request_cycle = -1;
    quiesce_cycle = -1;
    reset_cycle   = -1;
    release_cycle = -1;
    reset_cycles  = 0;
  endtask

  task automatic check_sequence(input string name);
    check(quiesce_cycle - request_cycle == 1, $sformatf("%s: quiesce %0d cycles after the request", name, quiesce_cycle - request_cycle));
    check(reset_cycle - quiesce_cycle >= 4, $sformatf("%s: reset %0d cycles after quiesce", name, reset_cycle - quiesce_cycle));
    check(reset_cycle - request_cycle <= 6, $sformatf("%s: reset %0d cycles after the request", name, reset_cycle - request_cycle));
    check(reset_cycles >= 1, $sformatf("%s: no reset cycle", name));
  endtask

  initial begin
    // Power-up from unknown registers with the pad held low
    repeat (20) @(posedge clock);
    check(reset_n === 1'b0, "reset not asserted from power-up");
    check(core_quiesce === 1'b1, "quiesce not asserted during reset");
    @(negedge clock);
    pad_reset_n = 1'b1;
    repeat (10) @(posedge clock);
    check(reset_n === 1'b1 && core_quiesce === 1'b0, "reset not released");

    // Long request
    clear_counts();
    @(negedge clock);
    pad_reset_n = 1'b0;
    repeat (120) @(posedge clock);
    check_sequence("long request");
    @(negedge clock);
    pad_reset_n = 1'b1;
    repeat (10) @(posedge clock);
    check(release_cycle - request_cycle - 120 <= 5, "release slow");
    check(reset_n === 1'b1 && core_quiesce === 1'b0, "reset not released after long request");

    // A one-cycle request still runs the whole sequence
    clear_counts();
    @(negedge clock);
    pad_reset_n = 1'b0;
    @(negedge clock);
    pad_reset_n = 1'b1;
    repeat (20) @(posedge clock);
    check_sequence("one-cycle request");
    check(reset_n === 1'b1 && core_quiesce === 1'b0, "reset not released after one-cycle request");

    // Test mode: the pad acts directly
    test_mode = 1'b1;
    @(negedge clock);
    pad_reset_n = 1'b0;
    #1;
    check(reset_n === 1'b0 && core_quiesce === 1'b0, "test mode does not bypass");
    #2;
    pad_reset_n = 1'b1;
    #1;
    check(reset_n === 1'b1, "test mode release not direct");

    $display("core_reset_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
