# ------------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ------------------------------------------------------------------------------

# ==============================================================================
# Scan clock, 25 MHz on the core clock pad
# ==============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Mode
# ==============================================================================

# Test mode moves every flop onto core_clk through the clock muxes and lets
# each reset pad act directly, so link_clk and ring_clk time nothing here.
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Tester drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ==============================================================================
# Scan ports, against the scan clock
# ==============================================================================

set scan_edge [at_mean_arrival core_clk]
set scan_inputs  [get_ports {hit* ring_in scan_en core_rst_n link_rst_n ring_rst_n}]
set scan_outputs [get_ports {out_data[*] out_valid ring_out}]

# out_clk passes the scan clock through the transmit clock mux, so it is timed
# as one more output rather than as a forwarded clock.
set clock_output [get_ports out_clk]

set_input_delay  {*}$scan_edge -max 10.0 $scan_inputs
set_input_delay  {*}$scan_edge -min  0.0 $scan_inputs
set_output_delay {*}$scan_edge -max 10.0 $scan_outputs
set_output_delay {*}$scan_edge -min  0.0 $scan_outputs
set_output_delay {*}$scan_edge -max 10.0 $clock_output
set_output_delay {*}$scan_edge -min  0.0 $clock_output
