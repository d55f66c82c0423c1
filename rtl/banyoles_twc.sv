// ----------------------------------------------------------------------------
// banyoles_twc.sv    Chip top with the pad ring
// ----------------------------------------------------------------------------

module banyoles_twc (
  input  wire  [7:0]  hit0_data,
  input  wire  [7:0]  hit1_data,
  input  wire  [7:0]  hit2_data,
  input  wire         hit0_frame,
  input  wire         hit1_frame,
  input  wire         hit2_frame,
  input  wire         link_clk,
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         ring_in,
  output wire         ring_out,
  output wire  [23:0] out_data,
  output wire         out_valid,
  output wire         out_clk,
  input  wire         core_rst_n,
  input  wire         link_rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire         test_mode
);

  // ==========================================================================
  // Core side of the pads
  // ==========================================================================

  logic [2:0][7:0] hit_data_core;
  logic [2:0]      hit_frame_core;
  logic            link_clk_core;
  logic            core_clk_core;
  logic            ring_clk_core;
  logic            ring_in_core;
  logic            ring_out_core;
  logic            core_rst_n_core;
  logic            link_rst_n_core;
  logic            ring_rst_n_core;
  logic            scan_en_core;
  logic            test_mode_core;
  logic [23:0]     out_data_core;
  logic            out_valid_core;
  logic            out_clk_core;
  logic [7:0]      scan_out_core;
  logic [23:0]     out_data_pad;
  logic            out_valid_pad;
  logic            out_clk_pad;

  // ==========================================================================
  // Core
  // ==========================================================================

  twc_core u_core (
    .core_clk   (core_clk_core),
    .link_clk   (link_clk_core),
    .ring_clk   (ring_clk_core),
    .core_rst_n (core_rst_n_core),
    .link_rst_n (link_rst_n_core),
    .ring_rst_n (ring_rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .hit_data   (hit_data_core),
    .hit_frame  (hit_frame_core),
    .ring_in    (ring_in_core),
    .ring_out   (ring_out_core),
    .out_data   (out_data_core),
    .out_valid  (out_valid_core),
    .out_clk    (out_clk_core),
    .scan_out   (scan_out_core)
  );

  // ==========================================================================
  // Output muxes and forwarded clock
  // ==========================================================================

  // Every output passes one equal mux, so each bit has the same path from its
  // register to its pad. Only out_data[7:0] carry scan data in test mode.
  scan_output_mux #(
    .WIDTH (25)
  ) u_scan_output_mux (
    .functional_data ({out_valid_core, out_data_core}),
    .scan_data       ({17'b0, scan_out_core}),
    .test_mode       (test_mode_core),
    .pad_data        ({out_valid_pad, out_data_pad})
  );

  forwarded_clock u_forwarded_clock (
    .clock           (out_clk_core),
    .test_mode       (test_mode_core),
    .forwarded_clock (out_clk_pad)
  );

  // ==========================================================================
  // Pads
  // ==========================================================================

  // Supply pins of the pads are joined by the layout's global connections.
  /* verilator lint_off PINCONNECTEMPTY */

  // West side, north to south
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west         ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west         ();
  sg13g2_IOPadIn      u_pad_test_mode            (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en              (.pad (scan_en), .p2c (scan_en_core));
  sg13g2_IOPadIn      u_pad_ring_rst_n           (.pad (ring_rst_n), .p2c (ring_rst_n_core));
  sg13g2_IOPadIn      u_pad_ring_clk             (.pad (ring_clk), .p2c (ring_clk_core));
  sg13g2_IOPadIn      u_pad_ring_in              (.pad (ring_in), .p2c (ring_in_core));
  sg13g2_IOPadIn      u_pad_core_rst_n           (.pad (core_rst_n), .p2c (core_rst_n_core));
  sg13g2_IOPadIn      u_pad_core_clk             (.pad (core_clk), .p2c (core_clk_core));
  sg13g2_IOPadIn      u_pad_link_rst_n           (.pad (link_rst_n), .p2c (link_rst_n_core));
  sg13g2_IOPadIn      u_pad_hit0_frame           (.pad (hit0_frame), .p2c (hit_frame_core[0]));
  sg13g2_IOPadIn      u_pad_hit0_data_7          (.pad (hit0_data[7]), .p2c (hit_data_core[0][7]));
  sg13g2_IOPadIn      u_pad_hit0_data_6          (.pad (hit0_data[6]), .p2c (hit_data_core[0][6]));
  sg13g2_IOPadIn      u_pad_hit0_data_5          (.pad (hit0_data[5]), .p2c (hit_data_core[0][5]));
  sg13g2_IOPadIn      u_pad_hit0_data_4          (.pad (hit0_data[4]), .p2c (hit_data_core[0][4]));
  sg13g2_IOPadIn      u_pad_hit0_data_3          (.pad (hit0_data[3]), .p2c (hit_data_core[0][3]));
  sg13g2_IOPadIn      u_pad_hit0_data_2          (.pad (hit0_data[2]), .p2c (hit_data_core[0][2]));
  sg13g2_IOPadIn      u_pad_hit0_data_1          (.pad (hit0_data[1]), .p2c (hit_data_core[0][1]));
  sg13g2_IOPadIn      u_pad_hit0_data_0          (.pad (hit0_data[0]), .p2c (hit_data_core[0][0]));
  sg13g2_IOPadIn      u_pad_link_clk             (.pad (link_clk), .p2c (link_clk_core));

  // South side, west to east
  sg13g2_IOPadIn      u_pad_hit1_frame           (.pad (hit1_frame), .p2c (hit_frame_core[1]));
  sg13g2_IOPadIn      u_pad_hit1_data_7          (.pad (hit1_data[7]), .p2c (hit_data_core[1][7]));
  sg13g2_IOPadIn      u_pad_hit1_data_6          (.pad (hit1_data[6]), .p2c (hit_data_core[1][6]));
  sg13g2_IOPadIn      u_pad_hit1_data_5          (.pad (hit1_data[5]), .p2c (hit_data_core[1][5]));
  sg13g2_IOPadIn      u_pad_hit1_data_4          (.pad (hit1_data[4]), .p2c (hit_data_core[1][4]));
  sg13g2_IOPadIn      u_pad_hit1_data_3          (.pad (hit1_data[3]), .p2c (hit_data_core[1][3]));
  sg13g2_IOPadIn      u_pad_hit1_data_2          (.pad (hit1_data[2]), .p2c (hit_data_core[1][2]));
  sg13g2_IOPadIn      u_pad_hit1_data_1          (.pad (hit1_data[1]), .p2c (hit_data_core[1][1]));
  sg13g2_IOPadIn      u_pad_hit1_data_0          (.pad (hit1_data[0]), .p2c (hit_data_core[1][0]));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south        ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south        ();
  sg13g2_IOPadIn      u_pad_hit2_frame           (.pad (hit2_frame), .p2c (hit_frame_core[2]));
  sg13g2_IOPadIn      u_pad_hit2_data_7          (.pad (hit2_data[7]), .p2c (hit_data_core[2][7]));
  sg13g2_IOPadIn      u_pad_hit2_data_6          (.pad (hit2_data[6]), .p2c (hit_data_core[2][6]));
  sg13g2_IOPadIn      u_pad_hit2_data_5          (.pad (hit2_data[5]), .p2c (hit_data_core[2][5]));
  sg13g2_IOPadIn      u_pad_hit2_data_4          (.pad (hit2_data[4]), .p2c (hit_data_core[2][4]));
  sg13g2_IOPadIn      u_pad_hit2_data_3          (.pad (hit2_data[3]), .p2c (hit_data_core[2][3]));
  sg13g2_IOPadIn      u_pad_hit2_data_2          (.pad (hit2_data[2]), .p2c (hit_data_core[2][2]));
  sg13g2_IOPadIn      u_pad_hit2_data_1          (.pad (hit2_data[1]), .p2c (hit_data_core[2][1]));
  sg13g2_IOPadIn      u_pad_hit2_data_0          (.pad (hit2_data[0]), .p2c (hit_data_core[2][0]));

  // East side, north to south
  sg13g2_IOPadOut30mA u_pad_out_data_11          (.pad (out_data[11]), .c2p (out_data_pad[11]));
  sg13g2_IOPadOut30mA u_pad_out_data_10          (.pad (out_data[10]), .c2p (out_data_pad[10]));
  sg13g2_IOPadOut30mA u_pad_out_data_9           (.pad (out_data[9]), .c2p (out_data_pad[9]));
  sg13g2_IOPadOut30mA u_pad_out_data_8           (.pad (out_data[8]), .c2p (out_data_pad[8]));
  sg13g2_IOPadOut30mA u_pad_out_data_7           (.pad (out_data[7]), .c2p (out_data_pad[7]));
  sg13g2_IOPadOut30mA u_pad_out_data_6           (.pad (out_data[6]), .c2p (out_data_pad[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_5           (.pad (out_data[5]), .c2p (out_data_pad[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_4           (.pad (out_data[4]), .c2p (out_data_pad[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_3           (.pad (out_data[3]), .c2p (out_data_pad[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_2           (.pad (out_data[2]), .c2p (out_data_pad[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_1           (.pad (out_data[1]), .c2p (out_data_pad[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_0           (.pad (out_data[0]), .c2p (out_data_pad[0]));
  sg13g2_IOPadOut30mA u_pad_out_clk              (.pad (out_clk), .c2p (out_clk_pad));
  sg13g2_IOPadOut30mA u_pad_out_valid            (.pad (out_valid), .c2p (out_valid_pad));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0       ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_1       ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0       ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_1       ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east       ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east       ();

  // North side, west to east
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north        ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north        ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north      ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north      ();
  sg13g2_IOPadOut30mA u_pad_ring_out             (.pad (ring_out), .c2p (ring_out_core));
  sg13g2_IOPadOut30mA u_pad_out_data_23          (.pad (out_data[23]), .c2p (out_data_pad[23]));
  sg13g2_IOPadOut30mA u_pad_out_data_22          (.pad (out_data[22]), .c2p (out_data_pad[22]));
  sg13g2_IOPadOut30mA u_pad_out_data_21          (.pad (out_data[21]), .c2p (out_data_pad[21]));
  sg13g2_IOPadOut30mA u_pad_out_data_20          (.pad (out_data[20]), .c2p (out_data_pad[20]));
  sg13g2_IOPadOut30mA u_pad_out_data_19          (.pad (out_data[19]), .c2p (out_data_pad[19]));
  sg13g2_IOPadOut30mA u_pad_out_data_18          (.pad (out_data[18]), .c2p (out_data_pad[18]));
  sg13g2_IOPadOut30mA u_pad_out_data_17          (.pad (out_data[17]), .c2p (out_data_pad[17]));
  sg13g2_IOPadOut30mA u_pad_out_data_16          (.pad (out_data[16]), .c2p (out_data_pad[16]));
  sg13g2_IOPadOut30mA u_pad_out_data_15          (.pad (out_data[15]), .c2p (out_data_pad[15]));
  sg13g2_IOPadOut30mA u_pad_out_data_14          (.pad (out_data[14]), .c2p (out_data_pad[14]));
  sg13g2_IOPadOut30mA u_pad_out_data_13          (.pad (out_data[13]), .c2p (out_data_pad[13]));
  sg13g2_IOPadOut30mA u_pad_out_data_12          (.pad (out_data[12]), .c2p (out_data_pad[12]));

  // ==========================================================================
  // Bond pads
  // ==========================================================================

  // One bond pad covers each pad cell, in the same order. Those of the supply
  // pads are joined to their rails by the layout's global connections.
  (* keep *) bondpad_70x70 u_bond_vdd_west        ();
  (* keep *) bondpad_70x70 u_bond_vss_west        ();
  (* keep *) bondpad_70x70 u_bond_test_mode       (.pad (test_mode));
  (* keep *) bondpad_70x70 u_bond_scan_en         (.pad (scan_en));
  (* keep *) bondpad_70x70 u_bond_ring_rst_n      (.pad (ring_rst_n));
  (* keep *) bondpad_70x70 u_bond_ring_clk        (.pad (ring_clk));
  (* keep *) bondpad_70x70 u_bond_ring_in         (.pad (ring_in));
  (* keep *) bondpad_70x70 u_bond_core_rst_n      (.pad (core_rst_n));
  (* keep *) bondpad_70x70 u_bond_core_clk        (.pad (core_clk));
  (* keep *) bondpad_70x70 u_bond_link_rst_n      (.pad (link_rst_n));
  (* keep *) bondpad_70x70 u_bond_hit0_frame      (.pad (hit0_frame));
  (* keep *) bondpad_70x70 u_bond_hit0_data_7     (.pad (hit0_data[7]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_6     (.pad (hit0_data[6]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_5     (.pad (hit0_data[5]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_4     (.pad (hit0_data[4]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_3     (.pad (hit0_data[3]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_2     (.pad (hit0_data[2]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_1     (.pad (hit0_data[1]));
  (* keep *) bondpad_70x70 u_bond_hit0_data_0     (.pad (hit0_data[0]));
  (* keep *) bondpad_70x70 u_bond_link_clk        (.pad (link_clk));
  (* keep *) bondpad_70x70 u_bond_hit1_frame      (.pad (hit1_frame));
  (* keep *) bondpad_70x70 u_bond_hit1_data_7     (.pad (hit1_data[7]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_6     (.pad (hit1_data[6]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_5     (.pad (hit1_data[5]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_4     (.pad (hit1_data[4]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_3     (.pad (hit1_data[3]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_2     (.pad (hit1_data[2]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_1     (.pad (hit1_data[1]));
  (* keep *) bondpad_70x70 u_bond_hit1_data_0     (.pad (hit1_data[0]));
  (* keep *) bondpad_70x70 u_bond_vdd_south       ();
  (* keep *) bondpad_70x70 u_bond_vss_south       ();
  (* keep *) bondpad_70x70 u_bond_hit2_frame      (.pad (hit2_frame));
  (* keep *) bondpad_70x70 u_bond_hit2_data_7     (.pad (hit2_data[7]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_6     (.pad (hit2_data[6]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_5     (.pad (hit2_data[5]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_4     (.pad (hit2_data[4]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_3     (.pad (hit2_data[3]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_2     (.pad (hit2_data[2]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_1     (.pad (hit2_data[1]));
  (* keep *) bondpad_70x70 u_bond_hit2_data_0     (.pad (hit2_data[0]));
  (* keep *) bondpad_70x70 u_bond_out_data_11     (.pad (out_data[11]));
  (* keep *) bondpad_70x70 u_bond_out_data_10     (.pad (out_data[10]));
  (* keep *) bondpad_70x70 u_bond_out_data_9      (.pad (out_data[9]));
  (* keep *) bondpad_70x70 u_bond_out_data_8      (.pad (out_data[8]));
  (* keep *) bondpad_70x70 u_bond_out_data_7      (.pad (out_data[7]));
  (* keep *) bondpad_70x70 u_bond_out_data_6      (.pad (out_data[6]));
  (* keep *) bondpad_70x70 u_bond_out_data_5      (.pad (out_data[5]));
  (* keep *) bondpad_70x70 u_bond_out_data_4      (.pad (out_data[4]));
  (* keep *) bondpad_70x70 u_bond_out_data_3      (.pad (out_data[3]));
  (* keep *) bondpad_70x70 u_bond_out_data_2      (.pad (out_data[2]));
  (* keep *) bondpad_70x70 u_bond_out_data_1      (.pad (out_data[1]));
  (* keep *) bondpad_70x70 u_bond_out_data_0      (.pad (out_data[0]));
  (* keep *) bondpad_70x70 u_bond_out_clk         (.pad (out_clk));
  (* keep *) bondpad_70x70 u_bond_out_valid       (.pad (out_valid));
  (* keep *) bondpad_70x70 u_bond_vdd_east_0      ();
  (* keep *) bondpad_70x70 u_bond_vdd_east_1      ();
  (* keep *) bondpad_70x70 u_bond_vss_east_0      ();
  (* keep *) bondpad_70x70 u_bond_vss_east_1      ();
  (* keep *) bondpad_70x70 u_bond_iovdd_east      ();
  (* keep *) bondpad_70x70 u_bond_iovss_east      ();
  (* keep *) bondpad_70x70 u_bond_vdd_north       ();
  (* keep *) bondpad_70x70 u_bond_vss_north       ();
  (* keep *) bondpad_70x70 u_bond_iovdd_north     ();
  (* keep *) bondpad_70x70 u_bond_iovss_north     ();
  (* keep *) bondpad_70x70 u_bond_ring_out        (.pad (ring_out));
  (* keep *) bondpad_70x70 u_bond_out_data_23     (.pad (out_data[23]));
  (* keep *) bondpad_70x70 u_bond_out_data_22     (.pad (out_data[22]));
  (* keep *) bondpad_70x70 u_bond_out_data_21     (.pad (out_data[21]));
  (* keep *) bondpad_70x70 u_bond_out_data_20     (.pad (out_data[20]));
  (* keep *) bondpad_70x70 u_bond_out_data_19     (.pad (out_data[19]));
  (* keep *) bondpad_70x70 u_bond_out_data_18     (.pad (out_data[18]));
  (* keep *) bondpad_70x70 u_bond_out_data_17     (.pad (out_data[17]));
  (* keep *) bondpad_70x70 u_bond_out_data_16     (.pad (out_data[16]));
  (* keep *) bondpad_70x70 u_bond_out_data_15     (.pad (out_data[15]));
  (* keep *) bondpad_70x70 u_bond_out_data_14     (.pad (out_data[14]));
  (* keep *) bondpad_70x70 u_bond_out_data_13     (.pad (out_data[13]));
  (* keep *) bondpad_70x70 u_bond_out_data_12     (.pad (out_data[12]));

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
