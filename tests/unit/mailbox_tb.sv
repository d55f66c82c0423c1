// ----------------------------------------------------------------------------
// mailbox_tb.sv    Ring frames, mailbox crossing and their resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mailbox_tb;

  logic        ring_clock = 1'b0;
  logic        core_clock = 1'b0;
  logic        ring_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        core_quiesce = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        command_received;
  logic [47:0] command_frame;
  logic        ring_response_start;
  logic [3:0]  ring_response_status;
  logic [31:0] ring_response_data;
  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        response_valid = 1'b0;
  logic [3:0]  response_status = '0;
  logic [31:0] response_data = '0;

  always #50.0 ring_clock = !ring_clock;
  always #4.3475 core_clock = !core_clock;

  ring_node u_ring_node (
    .clock            (ring_clock),
    .reset_n          (ring_reset_n),
    .scan_enable      (1'b0),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .command_received (command_received),
    .command_frame    (command_frame),
    .response_start   (ring_response_start),
    .response_status  (ring_response_status),
    .response_data    (ring_response_data)
  );

  mailbox dut (
    .scan_enable          (1'b0),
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

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================

  // A half may clear only while the other half is in STOP or CLEAR. Clears
  // that repeat in CLEAR and change nothing are left out, because the other
  // half may already be in LEAVE.
  localparam logic [1:0] STATE_RUN   = 2'b00;
  localparam logic [1:0] STATE_STOP  = 2'b01;
  localparam logic [1:0] STATE_CLEAR = 2'b11;
  localparam logic [1:0] STATE_LEAVE = 2'b10;

  logic [1:0] ring_state;
  logic [1:0] core_state;
  int         handshake_errors = 0;

  assign ring_state = dut.u_ring_bridge.state;
  assign core_state = dut.u_core_bridge.state;

  always @(posedge ring_clock) begin
    if (dut.ring_clearing && (ring_state == STATE_STOP || dut.request_toggle)) begin
      if (core_state != STATE_STOP && core_state != STATE_CLEAR) begin
        $error("ring half cleared while the core half runs");
        handshake_errors++;
      end
    end
  end

  always @(posedge core_clock) begin
    if (dut.core_clearing && (core_state == STATE_STOP || dut.request_seen || dut.acknowledge_toggle)) begin
      if (ring_state != STATE_STOP && ring_state != STATE_CLEAR) begin
        $error("core half cleared while the ring half runs");
        handshake_errors++;
      end
    end
  end

  // ==========================================================================
  // Engine model
  // ==========================================================================

  // Answers each command after a delay with a word made from the command.
  int          engine_delay = 20;
  int          commands_seen = 0;
  logic [47:0] last_command;

  initial begin
    forever begin
      @(posedge core_clock);
      if (command_valid && core_reset_n) begin
        commands_seen++;
        last_command = {command_opcode, command_address, command_data};
        fork
          begin
            logic [47:0] held;
            held = last_command;
            repeat (engine_delay) @(posedge core_clock);
            check({command_opcode, command_address, command_data} == held, "command changed before the response");
            @(negedge core_clock);
            response_valid  = core_reset_n;
            response_status = 4'd0;
            response_data   = held[31:0] ^ {20'd0, held[43:32]} ^ {28'd0, held[47:44]};
            @(negedge core_clock);
            response_valid = 1'b0;
          end
        join_none
      end
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  int          ring_edges = 0;
  logic [35:0] response_bits;
  int          response_count = 0;
  int          response_edge = -1;
  logic        receiving = 1'b0;
  int          bit_index;

  always @(posedge ring_clock) begin
    ring_edges++;
    if (receiving) begin
      response_bits[35 - bit_index] = ring_out;
      bit_index++;
      if (bit_index == 36) begin
        receiving = 1'b0;
        response_count++;
      end
    end else if (ring_out === 1'b1) begin
      receiving     = 1'b1;
      bit_index     = 0;
      response_edge = ring_edges;
    end
  end

  task automatic send_command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data);
    logic [48:0] frame;
    frame = {1'b1, opcode, address, data};
    for (int i = 48; i >= 0; i--) begin
      @(negedge ring_clock);
      ring_in = frame[i];
    end
    @(negedge ring_clock);
    ring_in = 1'b0;
  endtask

  task automatic wait_response(input int limit);
    int count_before;
    count_before = response_count;
    for (int i = 0; i < limit && response_count == count_before; i++) begin
      @(posedge ring_clock);
    end
    check(response_count != count_before, "no response");
    @(negedge ring_clock);
  endtask

  function automatic logic [31:0] answer(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data);
    return data ^ {20'd0, address} ^ {28'd0, opcode};
  endfunction

  // Waits at core edges until a bridge is in the given state
  task automatic wait_state(input logic ring_half, input logic [1:0] state, input int limit);
    int count;
    count = 0;
    while ((ring_half ? ring_state : core_state) != state && count < limit) begin
      @(posedge core_clock);
      count++;
    end
    check(count < limit, $sformatf("%s half never reached state %b", ring_half ? "ring" : "core", state));
  endtask

  task automatic check_one_command(input logic [3:0] opcode, input logic [11:0] address, input logic [31:0] data,
                                   input string name);
    int count_before;
    count_before = commands_seen;
    engine_delay = 5;
    send_command(opcode, address, data);
    wait_response(80);
    check(response_bits[35:32] == 4'd0, $sformatf("%s: status %0d after the resets", name, response_bits[35:32]));
    check(response_bits[31:0] == answer(opcode, address, data), $sformatf("%s: wrong response after the resets", name));
    repeat (20) @(posedge ring_clock);
    check(commands_seen == count_before + 1, $sformatf("%s: %0d executions of one command", name, commands_seen - count_before));
  endtask

  logic [3:0]  opcode;
  logic [11:0] address;
  logic [31:0] data;
  int          seen_before;

  initial begin
    repeat (15) @(posedge ring_clock);
    ring_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (10) @(posedge ring_clock);
    check(ring_out === 1'b0, "ring_out not idle after reset");

    // Commands with their responses
    for (int i = 0; i < 6; i++) begin
      opcode  = 4'($urandom_range(1, 4));
      address = $urandom;
      data    = $urandom;
      engine_delay = $urandom_range(1, 60);
      send_command(opcode, address, data);
      wait_response(80);
      check(response_bits[35:32] == 4'd0, $sformatf("status %0d, expected 0", response_bits[35:32]));
      check(response_bits[31:0] == answer(opcode, address, data), "response data wrong");
      check(last_command == {opcode, address, data}, "command copied wrong");
    end

    // Next command as soon as the start bit of the previous response shows
    engine_delay = 3;
    send_command(4'h1, 12'h019, 32'h0);
    for (int i = 0; i < 40 && ring_out !== 1'b1; i++) begin
      @(posedge ring_clock);
    end
    send_command(4'h2, 12'h002, 32'h0000_0005);
    wait_response(80);
    check(response_bits[31:0] == answer(4'h2, 12'h002, 32'h5), "back-to-back command answered wrong");

    // Core reset while a command is in flight: status 2
    engine_delay = 400;
    send_command(4'h3, 12'h155, 32'h0);
    repeat (2) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n = 1'b0;
    wait_response(60);
    check(response_bits[35:32] == 4'd2, $sformatf("status %0d after core reset, expected 2", response_bits[35:32]));
    check(response_bits[31:0] == 32'd0, "aborted response carries data");
    repeat (10) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;

    // First command after the core reset ends
    engine_delay = 5;
    repeat (3) @(posedge ring_clock);
    send_command(4'h1, 12'h001, 32'h0);
    wait_response(80);
    check(response_bits[35:32] == 4'd0, "command after core reset not executed");

    // Ring reset in mid-frame: the frame is lost
    seen_before = commands_seen;
    fork
      send_command(4'h2, 12'h003, 32'h1);
      begin
        repeat (20) @(posedge ring_clock);
        @(negedge ring_clock);
        ring_reset_n = 1'b0;
      end
    join
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    check(commands_seen == seen_before, "frame cut by ring reset was executed");

    // Command starting at the fourth ring edge after the rise
    repeat (2) @(negedge ring_clock);
    send_command(4'h4, 12'h011, 32'hDEAD_0001);
    wait_response(60);
    check(response_bits[35:32] == 4'd0 || response_bits[35:32] == 4'd2, "bad status after ring reset");
    check(response_bits[35:32] != 4'd2 || commands_seen == seen_before, "aborted command executed");

    // Ring reset while the core executes: it still executes, response lost
    engine_delay = 200;
    seen_before = commands_seen;
    send_command(4'h2, 12'h004, 32'h2);
    repeat (3) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    repeat (30) @(posedge ring_clock);
    check(commands_seen == seen_before + 1, "command passed to the core not executed");
    check(ring_out === 1'b0, "response of a command cut by ring reset sent");
    engine_delay = 5;
    send_command(4'h1, 12'h005, 32'h3);
    wait_response(80);
    check(response_bits[35:32] == 4'd0, "command after ring reset not executed");
    check(response_bits[31:0] == answer(4'h1, 12'h005, 32'h3), "wrong response after ring reset");

    // CE-1: ring reset while the core half leaves CLEAR after a core reset
    engine_delay = 5;
    send_command(4'h2, 12'h006, 32'h4);
    wait_response(80);
    @(negedge core_clock);
    core_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    seen_before = commands_seen;
    wait_state(1'b0, STATE_LEAVE, 400);

    // Asserted 5 ns before a ring edge, so the core half is still in LEAVE or
    // RUN when the ring half takes its first edge in reset.
    @(posedge ring_clock);
    #95.0;
    ring_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    repeat (40) @(posedge ring_clock);
    check(commands_seen == seen_before, "CE-1: command executed again after the ring reset");
    check_one_command(4'h1, 12'h007, 32'h5, "CE-1");

    // CE-2: core reset while the ring half leaves CLEAR after a ring reset
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    seen_before = commands_seen;
    wait_state(1'b1, STATE_LEAVE, 4000);
    @(negedge core_clock);
    core_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    repeat (40) @(posedge ring_clock);
    check(commands_seen == seen_before, "CE-2: command executed during the core reset");
    check_one_command(4'h1, 12'h008, 32'h6, "CE-2");

    // CE-5: second ring reset one ring cycle after the first ends, with the
    // request toggle left high by the last command
    check(dut.request_toggle == 1'b1, "CE-5: request toggle not high before the case");
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    seen_before = commands_seen;
    wait_state(1'b0, STATE_LEAVE, 4000);
    @(negedge core_clock);
    ring_reset_n = 1'b0;
    repeat (10) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    repeat (40) @(posedge ring_clock);
    check(commands_seen == seen_before, "CE-5: last command executed again after the second ring reset");
    check_one_command(4'h1, 12'h009, 32'h7, "CE-5");

    check(handshake_errors == 0, $sformatf("%0d clears while the other half runs", handshake_errors));
    $display("mailbox_tb: %0d responses, %0d commands executed, %0d errors", response_count, commands_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
