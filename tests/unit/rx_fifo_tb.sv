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
  logic        busy;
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
    .assembling  (assembling),
    .busy        (busy)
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
    .busy         (busy),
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
  logic        pop_slow = 1'b0;
  logic        pop_request = 1'b0;

  // Random pop of a valid head, checked against the order sent
  always @(negedge core_clock) begin
    pop <= (pop_enable && head_valid && ($urandom_range(0, 3) != 0))
        || (pop_slow && head_valid && ($urandom_range(0, 9) == 0))
        || (pop_request && head_valid);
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
  // Counter reads
  // ==========================================================================

  // Every value the two link counters take, with its time. A read may return
  // only a pair that the counters held in the last eight core cycles, except
  // while the core half is out of RUN and in its first two cycles back.
  localparam realtime CORE_PERIOD = 8.695;

  realtime     count_times [$];
  logic [15:0] count_values [$];
  int          run_cycles = 0;
  int          count_reads = 0;

  function automatic logic [7:0] gray_value(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  always @(dut.malformed_gray or dut.dropped_gray) begin
    count_times.push_back($realtime);
    count_values.push_back({gray_value(dut.malformed_gray), gray_value(dut.dropped_gray)});
  end

  always @(negedge core_clock) begin
    realtime oldest;
    logic    found;
    if (!dut.core_run) begin
      run_cycles = 0;
    end else begin
      run_cycles++;
    end
    oldest = $realtime - 8 * CORE_PERIOD;
    while (count_times.size() > 1 && count_times[1] <= oldest) begin
      void'(count_times.pop_front());
      void'(count_values.pop_front());
    end
    if (link_reset_n && core_reset_n && run_cycles >= 3 && count_values.size() > 0) begin
      found = 1'b0;
      foreach (count_values[i]) begin
        if (count_values[i] == {rx_malformed, rx_dropped}) begin
          found = 1'b1;
        end
      end
      count_reads++;
      if (!found) begin
        $error("counters read %0d/%0d, not held in the last eight core cycles (latest %0d/%0d)",
               rx_malformed, rx_dropped, count_values[$][15:8], count_values[$][7:0]);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Drops and gated clocks
  // ==========================================================================

  // A hit may be dropped as full only if the FIFO was full when its read
  // pointer was sampled, two link edges before the write.
  logic [2:0] full_history = '0;
  int         full_drops = 0;
  logic       capture_written = 1'b0;

  always @(posedge link_clock) begin
    int occupancy;
    occupancy = int'(dut.write_binary) - int'(dut.gray_to_binary(dut.read_gray));
    if (occupancy < 0) begin
      occupancy += 2 * RX_DEPTH;
    end
    if (dut.hit_valid && dut.link_run && dut.full) begin
      full_drops++;
      if (!full_history[1]) begin
        $error("hit dropped as full, FIFO held %0d of %0d two edges before", occupancy, RX_DEPTH);
        errors++;
      end
    end
    full_history = {full_history[1:0], occupancy == RX_DEPTH};
    if (capture_written && dut.write) begin
      expected.push_back(dut.hit_word);
    end
  end

  int count_core_edges = 0;
  int count_link_edges = 0;
  int read_sync_edges = 0;
  int write_pointer_edges = 0;
  int read_pointer_edges = 0;
  int valid_edges = 0;
  int data_edges = 0;

  always @(posedge dut.count_core_clock) count_core_edges++;
  always @(posedge dut.count_clock) count_link_edges++;
  always @(posedge dut.unit_clock) read_sync_edges++;
  always @(posedge dut.write_pointer_clock) write_pointer_edges++;
  always @(posedge dut.read_pointer_clock) read_pointer_edges++;
  always @(posedge dut.valid_clock) valid_edges++;
  always @(posedge u_link_rx.data_clock) data_edges++;

  function automatic int gated_edges();
    return count_core_edges + count_link_edges + read_sync_edges + write_pointer_edges
         + read_pointer_edges + valid_edges + data_edges;
  endfunction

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

  task automatic send_malformed(input int frames);
    // Frame high for one start and one count per frame, then three beats
    for (int b = 0; b <= frames; b++) begin
      @(negedge link_clock);
      beat_frame = 1'b1;
      beat_data  = $urandom;
    end
    for (int b = 0; b < 3; b++) begin
      @(negedge link_clock);
      beat_frame = 1'b0;
      beat_data  = $urandom;
    end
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
  int          edges_before;
  int          malformed_total;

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

    // Idle: no gated clock runs once traffic has ended
    repeat (20) @(posedge core_clock);
    edges_before = gated_edges();
    repeat (200) @(posedge core_clock);
    check(gated_edges() == edges_before,
          $sformatf("%0d gated clock edges in 200 idle core cycles", gated_edges() - edges_before));

    // Line rate without counts: the counter synchronizer stays closed
    capture_written = 1'b1;
    pop_enable = 1'b1;
    edges_before = count_core_edges;
    for (int i = 0; i < 100; i++) begin
      send_hit($urandom, 0);
    end
    repeat (40) @(posedge core_clock);
    check(count_core_edges == edges_before, "counter synchronizer clocked without a count");
    check(expected.size() == 0, $sformatf("%0d hits lost at line rate", expected.size()));
    check(rx_dropped == 8'd0, "hits dropped at line rate after link reset");

    // Bursts of malformed frames, one count every link cycle, read within
    // eight core cycles of the last count
    malformed_total = 0;
    for (int burst = 0; burst < 12; burst++) begin
      int frames;
      frames = $urandom_range(1, 9);
      malformed_total += frames;
      send_malformed(frames);
      repeat ($urandom_range(0, 5)) @(negedge link_clock);
    end
    repeat (8) @(posedge core_clock);
    check(rx_malformed == 8'(malformed_total), $sformatf("malformed %0d after bursts, expected %0d", rx_malformed, malformed_total));
    repeat (40) @(posedge core_clock);
    check(expected.size() == 0, "hits after malformed bursts lost");

    // Full: the FIFO and head fill, one pop makes room, and a hit that starts
    // after the pop is taken
    pop_enable = 1'b0;
    repeat (4) @(posedge core_clock);
    dropped_before = rx_dropped;
    for (int i = 0; i < RX_DEPTH + 2; i++) begin
      send_hit($urandom, 0);
    end
    repeat (20) @(posedge core_clock);
    check(rx_dropped == 8'(dropped_before + 1), $sformatf("%0d dropped when full, expected 1", rx_dropped - dropped_before));
    @(posedge core_clock);
    pop_request = 1'b1;
    @(posedge core_clock);
    pop_request = 1'b0;
    @(negedge core_clock);
    check(expected.size() == RX_DEPTH, $sformatf("%0d hits left after one pop", expected.size()));
    send_hit($urandom, 0);
    repeat (20) @(posedge core_clock);
    check(rx_dropped == 8'(dropped_before + 1), "hit after a pop dropped as full");
    check(expected.size() == RX_DEPTH + 1, "hit after a pop not written");
    pop_enable = 1'b1;
    repeat (100) @(posedge core_clock);
    check(expected.size() == 0, "hits lost after the full test");

    // Near full at line rate with slow random pops: every drop is checked
    // against the occupancy at its pointer sample
    pop_enable = 1'b0;
    pop_slow = 1'b1;
    full_drops = 0;
    for (int i = 0; i < 300; i++) begin
      send_hit($urandom, $urandom_range(0, 1));
    end
    pop_slow = 1'b0;
    pop_enable = 1'b1;
    repeat (200) @(posedge core_clock);
    check(full_drops > 0, "the near-full run dropped nothing");
    check(expected.size() == 0, $sformatf("%0d hits lost near full", expected.size()));

    // Counts around resets: malformed bursts, a link reset in the middle of
    // one and a core reset in the middle of another, then reads right after
    // each reset
    send_malformed(5);
    fork
      send_malformed(9);
      begin
        repeat (5) @(negedge link_clock);
        link_reset_n = 1'b0;
      end
    join
    expected.delete();
    repeat (110) @(posedge link_clock);
    link_reset_n = 1'b1;
    wait (dut.core_run);
    repeat (2) @(posedge core_clock);
    @(negedge core_clock);
    check(rx_malformed == 8'd0 && rx_dropped == 8'd0,
          $sformatf("counters %0d/%0d two cycles after the link reset handshake", rx_malformed, rx_dropped));
    send_malformed(3);
    repeat (8) @(posedge core_clock);
    check(rx_malformed == 8'd3, $sformatf("malformed %0d after the link reset, expected 3", rx_malformed));
    pop_enable = 1'b0;
    fork
      send_malformed(6);
      begin
        repeat (3) @(negedge link_clock);
        @(negedge core_clock);
        core_reset_n = 1'b0;
      end
    join
    for (int i = 0; i < 3; i++) begin
      send_hit($urandom, 0);
    end
    expected.delete();
    repeat (110) @(posedge core_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    wait (dut.core_run);
    repeat (2) @(posedge core_clock);
    @(negedge core_clock);
    check(rx_malformed == 8'd9, $sformatf("malformed %0d right after the core reset, expected 9", rx_malformed));
    // The hit that ends the burst is refused as well
    check(rx_dropped == 8'd4, $sformatf("dropped %0d right after the core reset, expected 4", rx_dropped));
    capture_written = 1'b0;
    pop_enable = 1'b1;
    repeat (40) @(posedge core_clock);
    check(expected.size() == 0, "hits left after the last reset");
    check(count_reads > 4000, $sformatf("only %0d counter reads checked", count_reads));

    $display("rx_fifo_tb: %0d hits popped, %0d counter reads, %0d full drops, %0d errors", received, count_reads, full_drops, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
