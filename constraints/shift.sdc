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


# ==============================================================================
# Scan ports, against the scan clock
# ==============================================================================

# The budgets count from the scan clock at its pad, as the tester sees it.
set scan_edge [list -clock core_clk]
set scan_inputs  [get_ports {hit* ring_in scan_en}]
set scan_outputs [get_ports {out_data[*] out_valid ring_out}]

# link_clk and ring_clk reach only the deselected inputs of the clock muxes,
# so the tester drives them as plain inputs.
set idle_clock_inputs [get_ports {link_clk ring_clk}]

# out_clk is held low in test mode. It keeps the budget of every output, and
# has no path to time here.
set clock_output [get_ports out_clk]

set_input_delay  {*}$scan_edge -max 10.0 $scan_inputs
set_input_delay  {*}$scan_edge -min  0.0 $scan_inputs
set_input_delay  {*}$scan_edge -max 10.0 $idle_clock_inputs
set_input_delay  {*}$scan_edge -min  0.0 $idle_clock_inputs
set_output_delay {*}$scan_edge -max 10.0 $scan_outputs
set_output_delay {*}$scan_edge -min  0.0 $scan_outputs
set_output_delay {*}$scan_edge -max 10.0 $clock_output
set_output_delay {*}$scan_edge -min  0.0 $clock_output

# ==============================================================================
# Reset pads
# ==============================================================================

# In test mode each reset pad acts directly on its flops. The tester holds the
# resets inactive while it shifts and changes them only with the scan clock
# stopped, so their paths are bounded like the functional ones and have no hold
# or removal check.
set reset_inputs [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0.0 $reset_inputs
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
