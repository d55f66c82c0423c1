// ----------------------------------------------------------------------------
// out_fifo_tb.sv    Output FIFO, output registers and their resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module out_fifo_tb;

  logic        link_clock = 1'b0;
  logic        core_clock = 1'b0;
  logic        link_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        out_write = 1'b0;
  logic [23:0] out_word = '0;
  logic [4:0]  out_level;
  logic [15:0] out_dropped;
  logic        read_valid;
  logic [23:0] read_word;
  logic        read;
  logic [23:0] out_data;
  logic        out_valid;

  always #5.0 link_clock = !link_clock;
  always #4.3475 core_clock = !core_clock;

  out_fifo dut (
    .scan_enable  (1'b0),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .lane_exit    (out_write),
    // Writes here come at any cycle, so the link half's write-pointer
    // synchronizer is held awake; the chip bench runs it with the lane.
    .lane_busy    (1'b1),
    .out_write    (out_write),
    .out_word     (out_word),
    .out_level    (out_level),
    .out_dropped  (out_dropped),
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read         (read)
  );

  link_tx u_link_tx (
    .clock       (link_clock),
    .reset_n     (link_reset_n),
    .scan_enable (1'b0),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .read        (read),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [23:0] expected [$];
  int          errors = 0;
  int          sent = 0;
  int          received = 0;
  int          link_edges = 0;
  int          write_link_edge = -1;
  int          valid_link_edge = -1;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // The receiver captures on the next rising edge of out_clk.
  always @(posedge link_clock) begin
    link_edges++;
    if (out_valid) begin
      received++;
      if (valid_link_edge < 0) begin
        valid_link_edge = link_edges - 1;
      end
      if (expected.size() == 0) begin
        $error("word %h with none expected", out_data);
        errors++;
      end else begin
        if (out_data !== expected[0]) begin
          $error("word %h, expected %h", out_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // Words written on a core edge; link edges counted from it
  always @(posedge core_clock) begin
    if (out_write && dut.write && write_link_edge < 0) begin
      write_link_edge = link_edges;
    end
  end

  // ==========================================================================
  // Level and gated clocks
  // ==========================================================================

  // The level register must follow the words written minus the words read
  // as the core half sees them, zero outside RUN, on every edge.
  logic [4:0] level_expected = '0;
  logic       level_armed = 1'b0;
  int         level_checks = 0;

  // Checked and predicted on each edge, before the edge takes effect
  always @(posedge core_clock) begin
    if (level_armed && core_reset_n) begin
      level_checks++;
      if (out_level !== level_expected) begin
        $error("level %0d, expected %0d", out_level, level_expected);
        errors++;
      end
    end
    level_expected = dut.core_run_next
                   ? 5'(dut.gray_to_binary(dut.write_gray) + 5'(dut.write) - dut.gray_to_binary(dut.read_gray_core))
                   : 5'd0;
    level_armed    = core_reset_n;
  end

  int level_edges = 0;
  int dropped_edges = 0;
  int write_pointer_edges = 0;
  int read_pointer_edges = 0;

  always @(posedge dut.level_clock) level_edges++;
  always @(posedge dut.dropped_clock) dropped_edges++;
  always @(posedge dut.write_pointer_clock) write_pointer_edges++;
  always @(posedge dut.read_pointer_clock) read_pointer_edges++;

  function automatic int gated_edges();
    return level_edges + dropped_edges + write_pointer_edges + read_pointer_edges;
  endfunction

  task automatic write_word(input logic [23:0] word);
    @(negedge core_clock);
    out_write = 1'b1;
    out_word  = word;
    @(negedge core_clock);
    out_write = 1'b0;
  endtask

  int level_model;
  int dropped_before;
  int edges_before;

  initial begin
    repeat (120) @(posedge link_clock);
    link_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (20) @(posedge link_clock);
    check(!out_valid, "out_valid high after reset");
    check(out_level == 5'd0, "level not zero after reset");

    // Isolated word: out_valid at the third or fourth link edge after the write
    expected.push_back(24'h5A5A01);
    write_link_edge = -1;
    valid_link_edge = -1;
    write_word(24'h5A5A01);
    check(out_level == 5'd1, $sformatf("level %0d after one write", out_level));
    repeat (10) @(posedge link_clock);
    check(valid_link_edge - write_link_edge >= 3 && valid_link_edge - write_link_edge <= 4,
          $sformatf("out_valid at link edge %0d after the write", valid_link_edge - write_link_edge));
    repeat (4) @(posedge core_clock);
    check(out_level == 5'd0, "level not back to zero");

    // Burst of 16 without reading faster than the link: level bounded by 16
    for (int i = 0; i < 16; i++) begin
      @(negedge core_clock);
      out_write = 1'b1;
      out_word  = 24'(i + 24'h100);
      expected.push_back(out_word);
      sent++;
    end
    @(negedge core_clock);
    out_write = 1'b0;
    check(out_level <= 5'd16, "level above 16");
    repeat (40) @(posedge link_clock);
    check(expected.size() == 0, "burst not delivered");
    check(out_dropped == 16'd0, "words dropped while running");

    // Random writes under credit, as the merger allows them
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clock);
      if (out_level < 5'd15 && ($urandom_range(0, 9) < 8)) begin
        out_write = 1'b1;
        out_word  = $urandom;
        expected.push_back(out_word);
      end else begin
        out_write = 1'b0;
      end
    end
    @(negedge core_clock);
    out_write = 1'b0;
    repeat (60) @(posedge link_clock);
    check(expected.size() == 0, "random words not delivered");
    check(out_dropped == 16'd0, "words dropped under credit");

    // Idle: no gated clock runs
    edges_before = gated_edges();
    repeat (200) @(posedge core_clock);
    check(gated_edges() == edges_before,
          $sformatf("%0d gated clock edges in 200 idle core cycles", gated_edges() - edges_before));
    check(dropped_edges == 0, "refused-word counter clocked without a refused word");

    // Link reset in mid-traffic: words refused and counted, level zero,
    // out_valid low
    for (int i = 0; i < 6; i++) begin
      out_word = $urandom;
      expected.push_back(out_word);
      write_word(out_word);
    end
    @(negedge link_clock);
    link_reset_n = 1'b0;
    check(expected.size() > 0, "link reset came after the traffic");
    expected.delete();
    repeat (10) @(posedge core_clock);
    check(out_level == 5'd0, "level not zero while the link side resets");
    check(!out_valid, "out_valid high during link reset");
    for (int i = 0; i < 7; i++) begin
      write_word($urandom);
    end
    check(out_dropped == 16'd7, $sformatf("out_dropped %0d, expected 7", out_dropped));

    // The count saturates at 65535 and its clock runs only on refused words
    edges_before = dropped_edges;
    @(negedge core_clock);
    out_write = 1'b1;
    repeat (65535) @(negedge core_clock);
    out_write = 1'b0;
    check(out_dropped == 16'hFFFF, $sformatf("out_dropped %0d, expected 65535", out_dropped));
    check(dropped_edges - edges_before == 65535, $sformatf("%0d refused-word clock edges for 65535 words", dropped_edges - edges_before));
    write_word($urandom);
    check(out_dropped == 16'hFFFF, "out_dropped did not saturate");
    repeat (100) @(posedge link_clock);
    link_reset_n = 1'b1;
    repeat (20) @(posedge link_clock);
    check(!out_valid, "old words sent after link reset");
    expected.push_back(24'hABCDEF);
    write_word(24'hABCDEF);
    repeat (10) @(posedge link_clock);
    check(expected.size() == 0, "word after link reset lost");

    // Core reset clears out_dropped and flushes the FIFO
    for (int i = 0; i < 3; i++) begin
      out_word = $urandom;
      expected.push_back(out_word);
      write_word(out_word);
    end
    // The link half stops once it sees the core request, so a word can still
    // leave in the first link cycles of the reset.
    @(negedge core_clock);
    core_reset_n = 1'b0;
    repeat (5) @(posedge link_clock);
    expected.delete();
    repeat (100) @(posedge core_clock);
    check(out_dropped == 16'd0, "out_dropped not cleared by core reset");
    @(negedge core_clock);
    core_reset_n = 1'b1;
    repeat (10) @(posedge core_clock);
    check(!out_valid, "words after core reset");
    expected.push_back(24'h123456);
    write_word(24'h123456);
    repeat (10) @(posedge link_clock);
    check(expected.size() == 0, "word after core reset lost");

    check(level_checks > 1000, $sformatf("only %0d level checks", level_checks));
    $display("out_fifo_tb: %0d words received, %0d level checks, %0d errors", received, level_checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
