// ----------------------------------------------------------------------------
// rx_fifo_tb.sv    Hit assembly, receive FIFO and its resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rx_fifo_tb;

  localparam int RX_DEPTH = 16;

  logic        link_clock = 1'b0;
  logic        core_clock = 1'b0;
  logic        link_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic [7:0]  beat_data = '0;
  logic        beat_frame = 1'b0;
  logic        pop = 1'b0;
  logic        hit_valid;
  logic [31:0] hit_word;
  logic        malformed;
  logic        assembling;
  logic        head_valid;
  logic [31:0] head_hit;
  logic [7:0]  rx_malformed;
  logic [7:0]  rx_dropped;

  always #5.0 link_clock = !link_clock;
  always #4.3475 core_clock = !core_clock;

  link_rx u_link_rx (
    .clock       (link_clock),
    .reset_n     (link_reset_n),
    .scan_enable (1'b0),
    .beat_data   (beat_data),
    .beat_frame  (beat_frame),
    .hit_valid   (hit_valid),
    .hit_word    (hit_word),
    .malformed   (malformed),
    .assembling  (assembling)
  );

  rx_fifo #(
    .RX_DEPTH (RX_DEPTH)
  ) dut (
    .scan_enable  (1'b0),
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .malformed    (malformed),
    .assembling   (assembling),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .head_valid   (head_valid),
    .head_hit     (head_hit),
    .pop          (pop),
    .rx_malformed (rx_malformed),
    .rx_dropped   (rx_dropped)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [31:0] expected [$];
  int          errors = 0;
  int          received = 0;
  logic        pop_enable = 1'b0;

  // Random pop of a valid head, checked against the order sent
  always @(negedge core_clock) begin
    pop <= pop_enable && head_valid && ($urandom_range(0, 3) != 0);
  end

  always @(posedge core_clock) begin
    if (pop && head_valid) begin
      received++;
      if (expected.size() == 0) begin
        $error("pop with no hit expected: %h", head_hit);
        errors++;
      end else begin
        if (head_hit !== expected[0]) begin
          $error("head %h, expected %h", head_hit, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // Write timing: count link edges from the first beat's sample
  int edge_count = 0;
  int frame_edge = -1;
  int write_edge = -1;

  always @(posedge link_clock) begin
    edge_count++;
    if (beat_frame) begin
      frame_edge = edge_count;
    end
    if (dut.write) begin
      write_edge = edge_count;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_hit(input logic [31:0] word, input int gap);
    for (int b = 0; b < 4; b++) begin
      @(negedge link_clock);
      beat_frame = (b == 0);
      beat_data  = word[31-8*b -: 8];
    end
    @(negedge link_clock);
    beat_frame = 1'b0;
    beat_data  = $urandom;
    repeat (gap) @(negedge link_clock);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  logic [31:0] word;
  int          first_edge;
  int          dropped_before;

  initial begin
    repeat (120) @(posedge link_clock);
    link_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (20) @(posedge link_clock);

    check(!head_valid, "head valid after reset");
    check(rx_malformed == 8'd0 && rx_dropped == 8'd0, "counters not zero after reset");

    // Write at the fourth link edge after the first beat
    word = 32'hA5C3_0F1E;
    expected.push_back(word);
    @(negedge link_clock);
    beat_frame = 1'b1;
    beat_data  = word[31:24];
    @(posedge link_clock);
    for (int b = 1; b < 4; b++) begin
      @(negedge link_clock);
      beat_frame = 1'b0;
      beat_data  = word[31-8*b -: 8];
    end
    @(negedge link_clock);
    beat_data = 8'h00;
    repeat (3) @(negedge link_clock);
    first_edge = frame_edge;
    check(write_edge == first_edge + 4, $sformatf("write at edge %0d after first beat", write_edge - first_edge));

    // Stream at line rate with random pops
    pop_enable = 1'b1;
    for (int i = 0; i < 200; i++) begin
      word = $urandom;
      expected.push_back(word);
      send_hit(word, 0);
    end
    repeat (40) @(posedge core_clock);
    check(expected.size() == 0, $sformatf("%0d hits not delivered", expected.size()));
    check(rx_dropped == 8'd0, "hits dropped at line rate");

    // Malformed frames: frame high on the second, third or fourth beat ends
    // the hit and starts a new one, which the next beats complete
    for (int bad = 1; bad < 4; bad++) begin
      logic [7:0]  extra;
      logic [31:0] restarted;
      word = $urandom;
      restarted = '0;
      for (int b = 0; b < 4; b++) begin
        @(negedge link_clock);
        beat_frame = (b == 0) || (b == bad);
        beat_data  = word[31-8*b -: 8];
        if (b >= bad) begin
          restarted[31-8*(b-bad) -: 8] = word[31-8*b -: 8];
        end
      end
      for (int b = 4 - bad; b < 4; b++) begin
        extra = $urandom;
        @(negedge link_clock);
        beat_frame = 1'b0;
        beat_data  = extra;
        restarted[31-8*b -: 8] = extra;
      end
      expected.push_back(restarted);
      @(negedge link_clock);
      beat_frame = 1'b0;
      repeat (4) @(negedge link_clock);
    end
    word = 32'h1234_5678;
    expected.push_back(word);
    send_hit(word, 2);
    repeat (40) @(posedge core_clock);
    check(rx_malformed == 8'd3, $sformatf("malformed count %0d, expected 3", rx_malformed));
    check(expected.size() == 0, "hit after malformed frames lost");

    // Overflow: no pops, RX_DEPTH + 1 in the FIFO and head, three dropped
    pop_enable = 1'b0;
    repeat (4) @(posedge core_clock);
    for (int i = 0; i < RX_DEPTH + 4; i++) begin
      word = $urandom;
      if (i < RX_DEPTH + 1) begin
        expected.push_back(word);
      end
      send_hit(word, 0);
    end
    repeat (40) @(posedge core_clock);
    check(rx_dropped == 8'd3, $sformatf("dropped count %0d, expected 3", rx_dropped));
    pop_enable = 1'b1;
    repeat (100) @(posedge core_clock);
    check(expected.size() == 0, "hits lost after overflow");

    // Core reset in mid-traffic: FIFO flushed, refused hits counted, the
    // counters survive the core reset
    pop_enable = 1'b0;
    for (int i = 0; i < 4; i++) begin
      send_hit($urandom, 0);
    end
    @(negedge core_clock);
    core_reset_n = 1'b0;
    expected.delete();
    dropped_before = rx_dropped;
    repeat (30) @(posedge link_clock);
    check(!head_valid, "head valid during core reset");
    for (int i = 0; i < 5; i++) begin
      send_hit($urandom, 0);
    end
    repeat (20) @(posedge link_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    // Counters reach the core side again once both halves run
    repeat (20) @(posedge core_clock);
    check(rx_dropped == 8'(dropped_before + 5), $sformatf("dropped %0d after core reset, expected %0d", rx_dropped, dropped_before + 5));
    check(rx_malformed == 8'd3, "malformed count changed by core reset");
    check(!head_valid, "old hits survived the core reset");

    // Access right after a core reset: first beat at the eighth link edge
    pop_enable = 1'b1;
    core_reset_n = 1'b0;
    repeat (120) @(posedge core_clock);
    @(posedge core_clock);
    core_reset_n = 1'b1;
    dropped_before = rx_dropped;
    repeat (7) @(posedge link_clock);
    word = 32'hCAFE_0001;
    expected.push_back(word);
    send_hit(word, 0);
    repeat (40) @(posedge core_clock);
    check(expected.size() == 0, "hit starting at the eighth link edge after core reset lost");

    // Link reset clears the counters; hits in flight are lost
    @(negedge link_clock);
    link_reset_n = 1'b0;
    repeat (110) @(posedge link_clock);
    link_reset_n = 1'b1;
    repeat (30) @(posedge core_clock);
    check(rx_malformed == 8'd0 && rx_dropped == 8'd0, "counters not cleared by link reset");

    // First access after link reset: a hit starting at the eighth edge
    @(negedge link_clock);
    link_reset_n = 1'b0;
    repeat (110) @(posedge link_clock);
    @(negedge link_clock);
    link_reset_n = 1'b1;
    repeat (6) @(negedge link_clock);
    word = 32'hBEEF_0002;
    expected.push_back(word);
    send_hit(word, 0);
    repeat (40) @(posedge core_clock);
    check(expected.size() == 0, "hit starting at the eighth link edge after link reset lost");
    check(rx_dropped == 8'd0, "hit after link reset counted as dropped");

    $display("rx_fifo_tb: %0d hits popped, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
