# ------------------------------------------------------------------------------
# ports.sdc    Functional port budgets, drivers and loads
# ------------------------------------------------------------------------------

# ==============================================================================
# Board drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ==============================================================================
# Hit ports, against the link clock
# ==============================================================================

set link_edge [at_mean_arrival link_clk]
set_input_delay {*}$link_edge -max 4.5 [get_ports hit*]
set_input_delay {*}$link_edge -min 0.8 [get_ports hit*]

# ==============================================================================
# Output port, against the forwarded clock
# ==============================================================================

# out_clk leaves on the same edge that launches the word, and the receiver
# captures with the next one, so the budgets count from the out_clk pin.
set_output_delay -clock out_clk -max  4.0 [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_data[*] out_valid}]

# ==============================================================================
# Register ring, against the ring clock
# ==============================================================================

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 45.0 [get_ports ring_in]
set_input_delay  {*}$ring_edge -min  0.0 [get_ports ring_in]
set_output_delay {*}$ring_edge -max 45.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min  0.0 [get_ports ring_out]

# ==============================================================================
# Reset pads
# ==============================================================================

# Each reset pad is sampled by a two-flop synchronizer in its own domain and
# has no timing relation to any clock, so its path is bounded instead of timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
