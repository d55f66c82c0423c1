// -----------------------------------------------------------------------------
// activity_window.sv    Value change dump of the chip over one window
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module activity_window;

  // The run ends with the window, since power reads only the dumped span.
  initial begin
    string   file;
    realtime from_ns;
    realtime to_ns;

    if (!$value$plusargs("activity_vcd=%s", file) ||
        !$value$plusargs("activity_from_ns=%f", from_ns) ||
        !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $error("activity window: +activity_vcd, +activity_from_ns and +activity_to_ns are required");
      $finish;
    end

    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, banyoles_twc_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("ACTIVITY WINDOW %0.1f %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
