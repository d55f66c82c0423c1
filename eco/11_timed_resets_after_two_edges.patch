Release 1.4 change to the timed reset bench: the link and ring domains enter
reset at the second or third edge after the pad falls (+assert_low=2), and
two cases are added. march lets core_rst_n fall during a BIST march and
checks that no SRAM is clocked from the edge after the clear until the core
leaves reset. first_write lets it fall 8.0 ns after the edge before an
update's first write and checks that the second write follows at e2 and no
other SRAM access. Applied with patch -p1 after the patches of the RTL.

--- a/tests/timed/reset_timed_tb.sv
+++ b/tests/timed/reset_timed_tb.sv
@@ -28,6 +28,13 @@
   string       test_case = "all";
   realtime     core_offset = -1.0;
   int          rounds = 6;
+  int          assert_low = 1;
+  int          fall_edge = 0;
+  int          drop_second_write = 0;
+  int          stray_access = 0;
+  int          march_reset = 1;
+  int          load_before_march = 0;
+  int          zero_delay = 0;
 
   // ===========================================================================
   // Clocks and chip
@@ -50,6 +57,13 @@
     void'($value$plusargs("case=%s", test_case));
     void'($value$plusargs("core_offset=%f", core_offset));
     void'($value$plusargs("rounds=%d", rounds));
+    void'($value$plusargs("assert_low=%d", assert_low));
+    void'($value$plusargs("fall_edge=%d", fall_edge));
+    void'($value$plusargs("drop_second_write=%d", drop_second_write));
+    void'($value$plusargs("stray_access=%d", stray_access));
+    void'($value$plusargs("march_reset=%d", march_reset));
+    void'($value$plusargs("load_before_march=%d", load_before_march));
+    void'($value$plusargs("zero_delay=%d", zero_delay));
     process::self().srandom(seed);
     core_phase = uniform(20.0, 20.0 + CORE_PERIOD);
     link_phase = uniform(20.0, 20.0 + LINK_PERIOD);
@@ -267,10 +281,12 @@
   // fall and the fourth after the rise. A link or ring pad that falls
   // within the clear delay of the first stage before an edge reaches the
   // second stage after it, so the second edge is also accepted there and
-  // counted apart.
+  // counted apart. With +assert_low=2 the link and ring synchronizers take
+  // the pad on their first stage's data input, so their domain reset
+  // follows the second or third edge.
   function automatic void count_edges(int sync, bit release_edge, int edges);
-    int low  = release_edge ? (sync == CORE ? 4 : 2) : 1;
-    int high = release_edge ? (sync == CORE ? 4 : 3) : 2;
+    int low  = release_edge ? (sync == CORE ? 4 : 2) : (sync == CORE ? 1 : assert_low);
+    int high = release_edge ? (sync == CORE ? 4 : 3) : (sync == CORE ? 2 : assert_low + 1);
     if (release_edge)
       release_edges[sync][edges] = release_edges[sync].exists(edges) ? release_edges[sync][edges] + 1 : 1;
     else
@@ -415,6 +431,274 @@
     end
   endfunction
 
+  function automatic logic [63:0] read_coef(int bank, int address);
+    case (bank)
+      0:       return dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro `SRAM_MODEL[address];
+      1:       return dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro `SRAM_MODEL[address];
+      2:       return dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro `SRAM_MODEL[address];
+      default: return dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro `SRAM_MODEL[address];
+    endcase
+  endfunction
+
+  // ===========================================================================
+  // SRAM pins in a core reset
+  // ===========================================================================
+
+  // Taken at the macro ports, after the wire delays, in the order of
+  // BIST_RESULT0 to BIST_RESULT7. The parameter banks are widened to 64 bits.
+  localparam int    MACROS = 8;
+  localparam string MACRO_NAME [MACROS] = '{"coef0", "coef1", "coef2", "coef3",
+                                            "param0", "param1", "param2", "param3"};
+
+  wire [MACROS-1:0] macro_clock;
+  wire [MACROS-1:0] macro_enable;
+  wire [MACROS-1:0] macro_write;
+  wire [MACROS-1:0] macro_bist_enable;
+  wire [MACROS-1:0] macro_bist_memory_enable;
+  wire [8:0]        macro_address [MACROS];
+  wire [63:0]       macro_data    [MACROS];
+
+`define TAP_COEF(index, path) \
+  assign macro_clock[index]              = path .A_CLK; \
+  assign macro_enable[index]             = path .A_MEN; \
+  assign macro_write[index]              = path .A_WEN; \
+  assign macro_bist_enable[index]        = path .A_BIST_EN; \
+  assign macro_bist_memory_enable[index] = path .A_BIST_MEN; \
+  assign macro_address[index]            = path .A_ADDR; \
+  assign macro_data[index]               = path .A_DIN;
+
+`define TAP_PARAM(index, path) \
+  assign macro_clock[index]              = path .A_CLK; \
+  assign macro_enable[index]             = path .A_MEN; \
+  assign macro_write[index]              = path .A_WEN; \
+  assign macro_bist_enable[index]        = path .A_BIST_EN; \
+  assign macro_bist_memory_enable[index] = path .A_BIST_MEN; \
+  assign macro_address[index]            = {1'b0, path .A_ADDR}; \
+  assign macro_data[index]               = {32'h0, path .A_DIN};
+
+  `TAP_COEF(0, dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro )
+  `TAP_COEF(1, dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro )
+  `TAP_COEF(2, dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro )
+  `TAP_COEF(3, dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro )
+  `TAP_PARAM(4, dut.\u_core.u_bank_array.u_channel_c.g_bank[0].g_param.u_sram.u_macro )
+  `TAP_PARAM(5, dut.\u_core.u_bank_array.u_channel_c.g_bank[1].g_param.u_sram.u_macro )
+  `TAP_PARAM(6, dut.\u_core.u_bank_array.u_channel_c.g_bank[2].g_param.u_sram.u_macro )
+  `TAP_PARAM(7, dut.\u_core.u_bank_array.u_channel_c.g_bank[3].g_param.u_sram.u_macro )
+
+`undef TAP_COEF
+`undef TAP_PARAM
+
+  // Lock of each bank index by the update engine, one cycle before its first
+  // write
+  wire [3:0] bank_lock = {dut.\u_core.u_update_engine.bank_lock[3]$_DFFE_PN0P_ .Q,
+                          dut.\u_core.u_update_engine.bank_lock[2]$_DFFE_PN0P_ .Q,
+                          dut.\u_core.u_update_engine.bank_lock[1]$_DFFE_PN0P_ .Q,
+                          dut.\u_core.u_update_engine.bank_lock[0]$_DFFE_PN0P_ .Q};
+
+  // Edges of one core reset as core_edges numbers them: the edge before the
+  // pad falls (e0), the edge after which the core reset falls, e(c), and
+  // the edge after which it rises, e(r). Each macro's clock edge k follows
+  // pin edge k within its insertion delay.
+  bit watch_core        = 1'b0;
+  bit check_clock_edges = 1'b0;
+  int pad_edge          = -1;
+  int clear_edge        = -1;
+  int leave_edge        = -1;
+
+  always @(negedge core_rst_n)
+    if (watch_core)
+      pad_edge = core_edges;
+
+  always @(negedge core_reset_n)
+    if (watch_core && pad_edge >= 0)
+      clear_edge = core_edges;
+
+  always @(posedge core_reset_n)
+    if (watch_core && clear_edge >= 0)
+      leave_edge = core_edges;
+
+  function automatic bit in_reset_window(int edge_number, int first);
+    return pad_edge >= 0 && edge_number >= first && (leave_edge < 0 || edge_number <= leave_edge);
+  endfunction
+
+  // The due second write of an update
+  int          write_macro = -1;
+  logic [8:0]  write_address;
+
+  typedef struct {
+    int          edge_number;
+    logic        write;
+    logic [8:0]  address;
+    logic [63:0] data;
+  } access_t;
+
+  access_t written [$];
+
+  typedef struct packed {
+    logic        enable;
+    logic        write;
+    logic        bist_enable;
+    logic        bist_memory_enable;
+    logic [8:0]  address;
+    logic [63:0] data;
+  } pins_t;
+
+  // A_BIST_EN and A_BIST_MEN against each clock edge of the macro. The
+  // limits come from the delay file of the corner, as in the BIST run.
+  real     setup_limit [MACROS];
+  real     hold_limit  [MACROS];
+  int      clock_edges_in_reset;
+  int      enabled_in_reset;
+  int      enable_changes [MACROS];
+  int      enable_errors;
+  realtime setup_margin [MACROS];
+  realtime hold_margin  [MACROS];
+
+  for (genvar m = 0; m < MACROS; m++) begin : g_macro
+    realtime     last_rise      = -1.0;
+    realtime     last_change    = 0.0;
+    bit          change_pending = 1'b0;
+    pins_t       pins;
+    pins_t       pins_now;
+    pins_t       pins_before;
+    realtime     pins_changed   = -1.0;
+
+    // Pins as the macro samples them. Without delays a register launched
+    // by the same edge changes them within the edge's time step, so the
+    // value from before that time step is taken.
+    assign pins = {macro_enable[m], macro_write[m], macro_bist_enable[m], macro_bist_memory_enable[m],
+                   macro_address[m], macro_data[m]};
+
+    always @(pins) begin
+      if ($realtime != pins_changed)
+        pins_before = pins_now;
+      pins_changed = $realtime;
+      pins_now     = pins;
+    end
+
+    always @(posedge macro_clock[m]) begin
+      int      edge_number;
+      pins_t   sampled;
+      logic    enabled;
+      realtime margin;
+
+      edge_number = core_edges;
+      sampled     = pins_changed == $realtime ? pins_before : pins;
+
+      // The port that A_BIST_EN selects, unknown if either could be enabled
+      if (sampled.bist_enable === 1'b1)
+        enabled = sampled.bist_memory_enable;
+      else if (sampled.bist_enable === 1'b0)
+        enabled = sampled.enable;
+      else
+        enabled = sampled.enable === 1'b0 && sampled.bist_memory_enable === 1'b0 ? 1'b0 : 1'bx;
+
+      if (watch_core) begin
+        if (check_clock_edges && clear_edge >= 0 && in_reset_window(edge_number, clear_edge + 1)) begin
+          clock_edges_in_reset++;
+          fail("SRAM clock in reset", $sformatf("%s A_CLK rises at e%0d, after the core reset fell at e%0d",
+                                                MACRO_NAME[m], edge_number - pad_edge, clear_edge - pad_edge));
+        end
+
+        if (m == write_macro && enabled !== 1'b0 && in_reset_window(edge_number, pad_edge + 1))
+          written.push_back('{edge_number, sampled.write, sampled.address, sampled.data});
+
+        if (in_reset_window(edge_number, pad_edge + 2) && enabled !== 1'b0 &&
+            !(m == write_macro && edge_number == pad_edge + 2)) begin
+          enabled_in_reset++;
+          fail("SRAM enabled in reset", $sformatf("%s enabled (%b) at e%0d: A_BIST_EN %b A_MEN %b A_BIST_MEN %b",
+                                                  MACRO_NAME[m], enabled, edge_number - pad_edge,
+                                                  sampled.bist_enable, sampled.enable,
+                                                  sampled.bist_memory_enable));
+        end
+      end
+
+      if (change_pending) begin
+        margin = $realtime - last_change - setup_limit[m];
+        if (margin < setup_margin[m])
+          setup_margin[m] = margin;
+        if (margin < 0.0) begin
+          enable_errors++;
+          fail("BIST enable change",
+               $sformatf("%s A_BIST_EN or A_BIST_MEN changed %0.3f ns before A_CLK at e%0d, setup limit %0.3f ns",
+                         MACRO_NAME[m], $realtime - last_change, edge_number - pad_edge, setup_limit[m]));
+        end
+        change_pending = 1'b0;
+      end
+      last_rise = $realtime;
+    end
+
+    always @(macro_bist_enable[m] or macro_bist_memory_enable[m]) begin
+      realtime margin;
+      if (watch_core && pad_edge >= 0 && leave_edge < 0) begin
+        enable_changes[m]++;
+        if ($isunknown({macro_bist_enable[m], macro_bist_memory_enable[m]})) begin
+          enable_errors++;
+          fail("BIST enable change", $sformatf("%s A_BIST_EN %b A_BIST_MEN %b", MACRO_NAME[m],
+                                               macro_bist_enable[m], macro_bist_memory_enable[m]));
+        end
+        if (last_rise >= 0.0) begin
+          margin = $realtime - last_rise - hold_limit[m];
+          if (margin < hold_margin[m])
+            hold_margin[m] = margin;
+          if (margin < 0.0) begin
+            enable_errors++;
+            fail("BIST enable change",
+                 $sformatf("%s A_BIST_EN or A_BIST_MEN changes %0.3f ns after A_CLK rose, hold limit %0.3f ns",
+                           MACRO_NAME[m], $realtime - last_rise, hold_limit[m]));
+          end
+        end
+        change_pending = 1'b1;
+        last_change    = $realtime;
+      end
+    end
+  end
+
+  function automatic void read_enable_limits();
+    for (int m = 0; m < MACROS; m++) begin
+      setup_limit[m] = 0.0;
+      hold_limit[m]  = 0.0;
+      if (!$value$plusargs({"setup_", MACRO_NAME[m], "=%f"}, setup_limit[m]) ||
+          !$value$plusargs({"hold_", MACRO_NAME[m], "=%f"}, hold_limit[m])) begin
+        if (!zero_delay)
+          fail("setup", $sformatf("no A_BIST_EN limits for %s (+setup_%s= and +hold_%s=, or +zero_delay=1)",
+                                  MACRO_NAME[m], MACRO_NAME[m], MACRO_NAME[m]));
+      end
+    end
+  endfunction
+
+  // Starts the checks of one core reset, to run until the core leaves it
+  function automatic void open_window(bit clock_check);
+    pad_edge             = -1;
+    clear_edge           = -1;
+    leave_edge           = -1;
+    check_clock_edges    = clock_check;
+    clock_edges_in_reset = 0;
+    enabled_in_reset     = 0;
+    enable_errors        = 0;
+    written.delete();
+    for (int m = 0; m < MACROS; m++) begin
+      enable_changes[m] = 0;
+      setup_margin[m]   = 1.0e9;
+      hold_margin[m]    = 1.0e9;
+    end
+    watch_core = 1'b1;
+  endfunction
+
+  function automatic void close_window();
+    watch_core = 1'b0;
+    if (pad_edge < 0 || clear_edge < 0 || leave_edge < 0) begin
+      fail("core reset", $sformatf("core reset edges not seen: pad e0 %0d, clear %0d, release %0d",
+                                   pad_edge, clear_edge, leave_edge));
+      return;
+    end
+    $display("%0.3f ns: core reset falls after e%0d and rises after e%0d", $realtime, clear_edge - pad_edge,
+             leave_edge - pad_edge);
+    if (enabled_in_reset == 0)
+      $display("%0.3f ns: no SRAM enabled from e2 to e%0d%s", $realtime, leave_edge - pad_edge,
+               write_macro >= 0 ? " other than the due second write" : "");
+  endfunction
+
   // ===========================================================================
   // Hits
   // ===========================================================================
@@ -465,13 +749,22 @@
   // arrive within 40 link cycles.
   task automatic first_hits(string rule);
     logic [31:0] hits [3];
-    int          first_bank = $urandom % 4;
+    choose_hits(hits);
+    send_hits(hits, rule);
+  endtask
+
+  // Places the words of the checked hits and expects their outputs
+  function automatic void choose_hits(output logic [31:0] hits [3]);
+    int first_bank = $urandom % 4;
 
     foreach (hits[port]) begin
       logic [9:0] channel = {8'($urandom), 2'(first_bank + port)};
       hits[port] = make_hit(channel, 13'($urandom), 9'($urandom));
       expected_words.push_back(prepare_hit(hits[port]));
     end
+  endfunction
+
+  task automatic send_hits(logic [31:0] hits [3], string rule);
     repeat (7)
       @(posedge link_clk);
     send_beats(3'b111, hits);
@@ -731,6 +1024,373 @@
   endtask
 
   // ===========================================================================
+  // Core reset during a BIST march
+  // ===========================================================================
+
+  // BIST is started over the ring and core_rst_n falls during the march,
+  // at 4.0 ns and then at 8.0 ns after a core_clk edge unless +core_offset
+  // gives one. Hits arrive meanwhile and wait in the receive FIFOs. No
+  // macro may see a clock edge from e(c+1) until the core leaves reset, and
+  // A_BIST_EN and A_BIST_MEN must change away from every clock edge.
+  // +march_reset=0 leaves the reset out, and +load_before_march=1 places
+  // the checked hits' words before the march, which overwrites them.
+  task automatic case_march();
+    realtime offsets [$];
+
+    read_enable_limits();
+    if (core_offset >= 0.0)
+      offsets.push_back(core_offset);
+    else begin
+      offsets.push_back(CORE_RESET_EARLY);
+      offsets.push_back(CORE_RESET_LATE);
+    end
+    power_up_release(3'b111);
+    outputs_known  = 1'b1;
+    phases_cleared = 1'b1;
+    wait_ring_edge(40);
+    foreach (offsets[round])
+      march_round(offsets[round]);
+  endtask
+
+  task automatic wait_march(output bit running);
+    running = 1'b0;
+    fork
+      begin
+        fork
+          begin
+            wait (macro_bist_enable === '1 && macro_bist_memory_enable === '1);
+            running = 1'b1;
+          end
+          #(20000.0);
+        join_any
+        disable fork;
+      end
+    join
+  endtask
+
+  task automatic march_round(realtime offset);
+    logic [31:0] hits [3];
+    int          cycles;
+    int          changes = 0;
+    realtime     least_setup = 1.0e9;
+    realtime     least_hold  = 1.0e9;
+    int          register_errors;
+    bit          running;
+
+    core_offset = offset;
+    if (load_before_march)
+      choose_hits(hits);
+    write_register(REG_BIST_START, 32'h1, "BIST_START");
+    wait_march(running);
+    if (!running) begin
+      fail("march", "A_BIST_EN and A_BIST_MEN are not high at every macro within 20 us of BIST_START");
+      return;
+    end
+    cycles = $urandom_range(600, 3500);
+    $display("%0.3f ns: march running at every macro, core_rst_n falls in %0d cycles, %0.1f ns after the edge",
+             $realtime, cycles, offset);
+    repeat (cycles)
+      @(posedge core_clk);
+    traffic_on = 1'b1;
+    #(600.0);
+
+    open_window(1'b1);
+    fork
+      if (march_reset)
+        reset_domain(CORE, RESET_MIN);
+      else
+        #(RESET_MIN);
+      begin
+        #(300.0);
+        strict_words = 1'b1;
+        #(RESET_MIN - 500.0);
+        traffic_on = 1'b0;
+      end
+    join
+    close_window();
+
+    // Pass lines of the window checks
+    if (pad_edge >= 0 && leave_edge >= 0 && clock_edges_in_reset == 0)
+      $display("%0.3f ns: no SRAM clock edge at any macro from e%0d to e%0d", $realtime,
+               clear_edge - pad_edge + 1, leave_edge - pad_edge);
+    for (int m = 0; m < MACROS; m++) begin
+      changes += enable_changes[m];
+      if (setup_margin[m] < least_setup)
+        least_setup = setup_margin[m];
+      if (hold_margin[m] < least_hold)
+        least_hold = hold_margin[m];
+    end
+    if (march_reset && changes == 0)
+      fail("BIST enable change", "A_BIST_EN and A_BIST_MEN never change in the core reset");
+    else if (enable_errors == 0)
+      $display("%0.3f ns: A_BIST_EN and A_BIST_MEN change %0d times in the core reset, least hold margin %s, %s",
+               $realtime, changes, least_hold < 1.0e8 ? $sformatf("%0.3f ns", least_hold) : "none",
+               least_setup < 1.0e8 ? $sformatf("least setup margin %0.3f ns", least_setup) :
+                                     "no A_CLK edge after them before the release");
+
+    // Registers as a core reset leaves them, and hits on words placed
+    // after the march
+    if (!load_before_march)
+      choose_hits(hits);
+    register_errors = errors;
+    fork
+      send_hits(hits, $sformatf("after the core reset in the march (fall %0.1f ns after the edge)", offset));
+      begin
+        wait_ring_edge(40);
+        expect_register(REG_STATUS, 32'h0, "STATUS after the core reset");
+        for (int bank = 0; bank < MACROS; bank++)
+          expect_register(REG_BIST_RESULT0 + 12'(bank), 32'h0, $sformatf("BIST_RESULT%0d", bank));
+        if (errors == register_errors)
+          $display("%0.3f ns: STATUS and BIST_RESULT0 to BIST_RESULT7 read zero, as a core reset leaves them",
+                   $realtime);
+      end
+    join
+  endtask
+
+  // ===========================================================================
+  // Core reset at an update's first write
+  // ===========================================================================
+
+  // core_rst_n falls 8.0 ns after e0 (+core_offset), the edge that ends the
+  // update's lock cycle, so its first write is sampled at e1. The core
+  // stays out of reset for e2, which makes the second write, and no SRAM
+  // is enabled from e2 on but for it. +fall_edge=N moves the fall N edges
+  // later, and -1 puts it in the lock cycle. +drop_second_write=1 holds
+  // the bank's A_MEN low for e2, and +stray_access=1 opens its clock gate
+  // and raises its A_MEN for e3.
+  realtime core_edge_time;
+
+  always @(posedge core_clk)
+    core_edge_time = $realtime;
+
+  task automatic reset_core_at(realtime fall_time);
+    if ($realtime > fall_time) begin
+      fail("setup", $sformatf("core_rst_n is due to fall at %0.3f ns, which has passed", fall_time));
+      return;
+    end
+    #(fall_time - $realtime);
+    core_rst_n     = 1'b0;
+    pad_fall[CORE] = $realtime;
+    $display("%0.3f ns: core_rst_n 0, %0.3f ns after a core_clk edge", $realtime, $realtime - core_edge_time);
+    fork
+      check_domain(CORE, 1'b0);
+    join_none
+    #(RESET_MIN);
+    drive_core_pad(1'b1);
+    check_domain(CORE, 1'b1);
+    $display("%0.3f ns: core reset released", $realtime);
+  endtask
+
+  // A lost second write and a stray access, to see the checks fail
+  task automatic hold_enable_low(int bank, bit low);
+    if (low)
+      case (bank)
+        0:       force dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro .A_MEN = 1'b0;
+        1:       force dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro .A_MEN = 1'b0;
+        2:       force dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro .A_MEN = 1'b0;
+        default: force dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro .A_MEN = 1'b0;
+      endcase
+    else
+      case (bank)
+        0:       release dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro .A_MEN;
+        1:       release dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro .A_MEN;
+        2:       release dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro .A_MEN;
+        default: release dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro .A_MEN;
+      endcase
+  endtask
+
+  task automatic open_bank(int bank, bit open);
+    if (open)
+      case (bank)
+        0: begin
+          force dut.\u_core.u_bank_array.u_channel_a.g_bank[0].u_memory_gate.u_cell .GATE = 1'b1;
+          force dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro .A_MEN = 1'b1;
+        end
+        1: begin
+          force dut.\u_core.u_bank_array.u_channel_a.g_bank[1].u_memory_gate.u_cell .GATE = 1'b1;
+          force dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro .A_MEN = 1'b1;
+        end
+        2: begin
+          force dut.\u_core.u_bank_array.u_channel_b.g_bank[0].u_memory_gate.u_cell .GATE = 1'b1;
+          force dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro .A_MEN = 1'b1;
+        end
+        default: begin
+          force dut.\u_core.u_bank_array.u_channel_b.g_bank[1].u_memory_gate.u_cell .GATE = 1'b1;
+          force dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro .A_MEN = 1'b1;
+        end
+      endcase
+    else
+      case (bank)
+        0: begin
+          release dut.\u_core.u_bank_array.u_channel_a.g_bank[0].u_memory_gate.u_cell .GATE;
+          release dut.\u_core.u_bank_array.u_channel_a.g_bank[0].g_coef.u_sram.u_macro .A_MEN;
+        end
+        1: begin
+          release dut.\u_core.u_bank_array.u_channel_a.g_bank[1].u_memory_gate.u_cell .GATE;
+          release dut.\u_core.u_bank_array.u_channel_a.g_bank[1].g_coef.u_sram.u_macro .A_MEN;
+        end
+        2: begin
+          release dut.\u_core.u_bank_array.u_channel_b.g_bank[0].u_memory_gate.u_cell .GATE;
+          release dut.\u_core.u_bank_array.u_channel_b.g_bank[0].g_coef.u_sram.u_macro .A_MEN;
+        end
+        default: begin
+          release dut.\u_core.u_bank_array.u_channel_b.g_bank[1].u_memory_gate.u_cell .GATE;
+          release dut.\u_core.u_bank_array.u_channel_b.g_bank[1].g_coef.u_sram.u_macro .A_MEN;
+        end
+      endcase
+  endtask
+  task automatic wait_lock(int bank, output bit locked);
+    locked = 1'b0;
+    fork
+      begin
+        fork
+          begin
+            wait (bank_lock[bank] === 1'b1);
+            locked = 1'b1;
+          end
+          #(20000.0);
+        join_any
+        disable fork;
+      end
+    join
+  endtask
+
+  task automatic case_first_write();
+    logic [9:0]  channel;
+    int          bank;
+    logic [63:0] old_words [2];
+    logic [63:0] words [2];
+    logic [31:0] stage [4];
+    logic [3:0]  status;
+    logic [31:0] value;
+    bit          answered = 1'b0;
+    bit          locked;
+    bit          first_seen;
+    access_t     found [$];
+
+    if (core_offset < 0.0)
+      core_offset = CORE_RESET_LATE;
+    power_up_release(3'b111);
+    outputs_known = 1'b1;
+    wait_ring_edge(40);
+
+    // New segment words, each unlike the old one
+    channel = 10'($urandom);
+    bank    = channel[1:0];
+    foreach (words[segment]) begin
+      old_words[segment] = read_coef(bank, {channel[9:2], 1'(segment)});
+      words[segment]     = random_word();
+      if (words[segment] === old_words[segment])
+        words[segment] = ~words[segment];
+    end
+    {stage[0], stage[1]} = words[0];
+    {stage[2], stage[3]} = words[1];
+    foreach (stage[i])
+      write_register(REG_COEF_STAGE0 + 12'(i), stage[i], $sformatf("COEF_STAGE%0d", i));
+
+    write_macro   = bank;
+    write_address = {channel[9:2], 1'b1};
+    traffic_on    = 1'b1;
+    open_window(1'b0);
+    fork
+      begin
+        ring_command(OP_COEF_UPDATE, {2'b00, channel}, 32'h0, status, value);
+        answered = 1'b1;
+      end
+    join_none
+    wait_lock(bank, locked);
+    if (!locked) begin
+      fail("first write", $sformatf("bank index %0d is not locked within 20 us of the update of channel %h",
+                                    bank, channel));
+      return;
+    end
+    $display("%0.3f ns: bank index %0d locked for the update of channel %h", $realtime, bank, channel);
+    repeat (fall_edge + 1)
+      @(posedge core_clk);
+    fork
+      reset_core_at(core_edge_time + core_offset);
+      begin
+        #(300.0);
+        strict_words = 1'b1;
+        #(RESET_MIN - 500.0);
+        traffic_on = 1'b0;
+      end
+      if (drop_second_write) begin
+        wait (pad_edge >= 0 && core_edges == pad_edge + 1);
+        @(negedge macro_clock[bank]);
+        hold_enable_low(bank, 1'b1);
+        @(negedge macro_clock[bank]);
+        hold_enable_low(bank, 1'b0);
+      end
+      if (stray_access) begin
+        wait (pad_edge >= 0 && core_edges == pad_edge + 2);
+        @(negedge core_clk);
+        open_bank(bank, 1'b1);
+        @(negedge core_clk);
+        open_bank(bank, 1'b0);
+      end
+    join
+    close_window();
+
+    // Both writes at the macro pins
+    found      = written.find() with (item.edge_number == pad_edge + 1);
+    first_seen = found.size() == 1 && found[0].write === 1'b1 && found[0].address === {channel[9:2], 1'b0} &&
+                 found[0].data === words[0];
+    if (first_seen)
+      $display("%0.3f ns: first write of channel %h sampled by %s at e1, word %h", $realtime, channel,
+               MACRO_NAME[bank], words[0]);
+    else if (found.size() == 1)
+      fail("first write", $sformatf("%s access at e1 has A_WEN %b address %h word %h, expected the write of %h at %h",
+                                    MACRO_NAME[bank], found[0].write, found[0].address, found[0].data, words[0],
+                                    {channel[9:2], 1'b0}));
+    else
+      fail("first write", $sformatf("%s makes %0d accesses at e1, expected the write of %h at %h", MACRO_NAME[bank],
+                                    found.size(), words[0], {channel[9:2], 1'b0}));
+    found = written.find() with (item.edge_number == pad_edge + 2);
+    if (found.size() == 1 && found[0].write === 1'b1 && found[0].address === write_address &&
+        found[0].data === words[1])
+      $display("%0.3f ns: second write of channel %h made by %s at e2, address %h word %h", $realtime, channel,
+               MACRO_NAME[bank], write_address, words[1]);
+    else if (found.size() == 1)
+      fail("second write",
+           $sformatf("%s access at e2 has A_WEN %b address %h word %h, expected the write of %h at %h",
+                     MACRO_NAME[bank], found[0].write, found[0].address, found[0].data, words[1], write_address));
+    else
+      fail("second write", $sformatf("%s makes %0d accesses at e2, expected the write of %h at %h", MACRO_NAME[bank],
+                                     found.size(), words[1], write_address));
+    write_macro = -1;
+
+    // Both segment words old or both new
+    begin
+      logic [63:0] seen [2];
+      foreach (seen[segment])
+        seen[segment] = read_coef(bank, {channel[9:2], 1'(segment)});
+      if (seen[0] === words[0] && seen[1] === words[1])
+        $display("%0.3f ns: both segment words of channel %h are new, the update completed", $realtime, channel);
+      else if (seen[0] === old_words[0] && seen[1] === old_words[1] && !first_seen)
+        $display("%0.3f ns: both segment words of channel %h are old, the update made no write", $realtime, channel);
+      else
+        fail("update words", $sformatf("segment words of channel %h are %s and %s", channel,
+                                       seen[0] === words[0] ? "new" : seen[0] === old_words[0] ? "old" : "neither",
+                                       seen[1] === words[1] ? "new" : seen[1] === old_words[1] ? "old" : "neither"));
+    end
+
+    phases_cleared = 1'b1;
+    fork
+      first_hits("at the eighth link edge after core_rst_n rises");
+      begin
+        wait (answered);
+        if (status !== STATUS_ABORTED)
+          fail("update status", $sformatf("COEF_UPDATE returns status %h data %h, expected status 2", status, value));
+        else
+          $display("%0.3f ns: COEF_UPDATE returns status 2, the core was reset while it ran", $realtime);
+        wait_ring_edge(40);
+        expect_register(REG_HIT_COUNT, 3, "HIT_COUNT");
+      end
+    join
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -759,13 +1419,15 @@
 
   task automatic run_case();
     case (test_case)
-      "all":    case_all();
-      "core":   case_alone(CORE);
-      "link":   case_alone(LINK);
-      "ring":   case_alone(RING);
-      "window": case_window();
-      "phases": case_phases();
-      default:  fail("setup", $sformatf("unknown case '%s'", test_case));
+      "all":         case_all();
+      "core":        case_alone(CORE);
+      "link":        case_alone(LINK);
+      "ring":        case_alone(RING);
+      "window":      case_window();
+      "phases":      case_phases();
+      "march":       case_march();
+      "first_write": case_first_write();
+      default:       fail("setup", $sformatf("unknown case '%s'", test_case));
     endcase
     #(200.0);
     finish();
@@ -773,7 +1435,9 @@
 
   initial begin
     #(200000.0);
-    fail("watchdog", "no end within 200 us");
+    if (test_case == "march")
+      #(400000.0);
+    fail("watchdog", $sformatf("no end within %0.0f us", $realtime / 1000.0));
     finish();
   end
 
