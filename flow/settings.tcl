# ------------------------------------------------------------------------------
# settings.tcl    Layout settings by stage
# ------------------------------------------------------------------------------

set design_top banyoles_twc

# ==============================================================================
# Setup
# ==============================================================================

set kit_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The platform's technology LEF names the generated vias as sign-off reads
# them (viagen56, viagen67), so the DEF of the grid reads back there.
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach cell $macro_cells {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$cell.lef
}

set liberty_files(slow) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_files(fast) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach cell $macro_cells {
  lappend liberty_files(slow) $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
  lappend liberty_files(fast) $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}

# The cells that the wrappers instantiate (clock gates, clock muxes, output
# muxes, the forwarded clock's inverter and centring delay) all end in u_cell.
# They are kept, because timing-driven placement would otherwise drop the
# centring delay as buffers.
set keep_instances     {*u_cell}
set fixed_delay_cell   sg13g2_dlygate4sd3_1
set output_mux_pattern {u_scan_output_mux.*}

# Metal1 carries only the cell pins and rails.
set signal_layers    {Metal2 Metal5}

# ==============================================================================
# Floorplan
# ==============================================================================

set target_utilization 0.50

# Outline frozen at RTL freeze (commit a34f31a): 3,423 sites by 435 rows,
# 50% utilization of that netlist with the keep-out taken off the core
set frozen_core_width  1643.04
set frozen_core_height 1644.30
set frozen_die_side    2407
set core_site          CoreSite
set keepout_side       300.0
set track_pitch        {0.48 0.42}

set pad_depth          180.0
set pad_row_offset     140.0
set core_to_pad        60.0
set pad_width          80.0
set bondpad_cell       bondpad_70x70
set bondpad_offset     {5.0 -70.0}
set port_layer_name    Metal5
set corner_cell        sg13g2_Corner
set io_filler_cells    {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

set supply_pad_cells(VDD)   sg13g2_IOPadVdd
set supply_pad_cells(VSS)   sg13g2_IOPadVss
set supply_pad_cells(IOVDD) sg13g2_IOPadIOVdd
set supply_pad_cells(IOVSS) sg13g2_IOPadIOVss

# Pad order north to south on west and east, west to east on south and north
set pad_map(west)  {VDD VSS test_mode scan_en ring_rst_n ring_clk ring_in core_rst_n core_clk link_rst_n
                    hit0_frame hit0_data[7:0] link_clk}
set pad_map(south) {hit1_frame hit1_data[7:0] VDD VSS hit2_frame hit2_data[7:0]}
set pad_map(east)  {out_data[11:0] out_clk out_valid VDD VDD VSS VSS IOVDD IOVSS}
set pad_map(north) {VDD VSS IOVDD IOVSS ring_out out_data[23:12]}

# Macro column, from the core's west and south edges
set column_x           430.0
set column_width       845.0
set column_y           100.0
set channel_height     100.0
set back_gap           10.0
set macro_halo         2.0
set macro_orientations {R0 MX}
set coef_cell          RM_IHPSG13_1P_512x64_c2_bm_bist
set param_cell         RM_IHPSG13_1P_256x32_c2_bm_bist

# Density limit over the east end of each channel and its mouth, in percent
set mouth_length       150.0
set mouth_overhang     60.0
set mouth_density      40

# ==============================================================================
# Scan
# ==============================================================================

set scan_flop_cell      sg13g2_sdfrbpq_1
set scan_buffer_cell    sg13g2_buf_1

# Region at the core edge in front of each output pad, for its register,
# delay chain and scan mux
set output_region_width 60.0
set output_region_depth 40.0
set plain_flop_pattern  {sg13g2_dfrbp*}
set scan_chain_count    8
set scan_in_port        hit0_data
set scan_out_port       out_data
set scan_enable_port    scan_en
set clock_gate_pattern  {sg13g2_slgcp_*}
set scan_column_width   60.0

# A chain must not end on the first flop of a synchronizer, or the crossing
# check sees that flop drive an output.
set sync_first_stage    {*sync.stage1*}

# ==============================================================================
# Power grid
# ==============================================================================

# TopMetal2 lines over 5 um wide must keep 5 um apart along a run of over
# 50 um, so the ring lines stand exactly that far apart.
set rail_width          0.44
set ring_width          10.0
set ring_spacing        5.0
set ring_core_offset    8.0
set strap_width         10.0
set strap_pitch         100.0
set strap_offset        50.0

set macro_stripe_width  2.0
set macro_stripe_pitch  40.0
set macro_stripe_offset 10.0

# ==============================================================================
# Placement
# ==============================================================================

set place_density 0.50
set max_fanout    16

# Spare cells

# A group stands on every point of a grid no coarser than the pitch, so no
# point of the core is more than 0.71 pitch from one before the macros move
# some. Groups are added until every sample is within reach of a group.
set spare_prefix       spare_
set spare_pitch        200.0
set spare_reach        150.0
set spare_sample       10.0
set spare_group_width  24.0
set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8

# Label, cell and count of each group
set spare_cells {
  inverter sg13g2_inv_2    2
  buffer   sg13g2_buf_2    2
  nand     sg13g2_nand2_1  2
  nor      sg13g2_nor2_1   2
  aoi      sg13g2_a21oi_1  1
  mux      sg13g2_mux2_1   1
  flop     sg13g2_dfrbpq_1 1
}

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_mux_pattern      {*clock_mux.u_cell}
set out_clock_pattern      {u_forwarded_clock.u_cell}
set clock_cluster_size     8

# Trees behind the clock gates. A buffer takes the next size up, and a gate a
# head buffer, where the slew at its loads exceeds the limit at the slow corner.
set clock_leaf_buffer      sg13g2_buf_2
set clock_group_span       400.0
set clock_fork_buffer      sg13g2_buf_4
set clock_head_buffer      sg13g2_buf_4
set clock_stronger_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew        0.20
set clock_node_slew        0.25
set clock_trunk_slew       0.25

# Always-on trunks and the delay cells that balance the branches behind them.
# The steps are the cells' delays at the slow corner with a light load.
set clock_trunk_buffer     sg13g2_buf_4
set clock_trunk_span       250.0
set clock_branch_buffer    sg13g2_buf_2
set clock_branch_span      150.0
set clock_branch_tolerance 0.30
set clock_trunk_tolerance  0.60
set clock_port_tolerance   0.10
set clock_delay_driver     sg13g2_buf_4
set clock_long_delay       sg13g2_dlygate4sd3_1
set clock_long_step        0.62
set clock_medium_delays    {sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd1_1 0.20}
set clock_short_delay      sg13g2_buf_2
set clock_short_step       0.10

set setup_margin           0.05
set hold_margin            0.05
set deferred_hold_ports    {hit*}

# ==============================================================================
# Routing
# ==============================================================================

# Share of each layer's tracks held back in global routing
set route_adjustments {
  Metal2        0.50
  Metal3        0.30
  Metal4-Metal5 0.10
}

set bank_hold_margin  0.10
set shift_hold_margin 0.10

# Mode func bound on the hit inputs while shift hold is repaired, counted with
# the shift input delay of 10 ns and no clock latency: 10 ns of shift input
# delay, the 10 ns link period less 4.5 ns of input delay and 0.3 ns of
# uncertainty, and the 2.3 ns by which the earliest receive gate is clocked
set deferred_hold_bound 17.4

# Capacitance and slew kept in hand, in percent, on the routed design. The
# sign-off extraction counts wires up to 12% heavier at the slow corner than
# the router's, and nets that the repair had left 8% under a driver's limit
# came out over it.
set routed_limit_margin 25
set antenna_cell     sg13g2_antennanp
set antenna_margin   30
set filler_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set route_time_limit 2400

# ==============================================================================
# Timing
# ==============================================================================

set derate_early 0.95
set derate_late  1.05
