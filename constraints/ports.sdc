# ------------------------------------------------------------------------------
# ports.sdc    Functional port budgets, drivers and loads
# ------------------------------------------------------------------------------

# ==============================================================================
# Board drivers and loads
# ==============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]


# ==============================================================================
# Hit ports, against the link clock
# ==============================================================================

# The budgets count from the clock at its pad, as the board sees it.
set_input_delay -clock link_clk -max 4.5 [get_ports hit*]
set_input_delay -clock link_clk -min 0.8 [get_ports hit*]

# ==============================================================================
# Output port, against the forwarded clock
# ==============================================================================

# The word changes on the rising edge of link_clk and out_clk rises half a
# period later, on which the receiver captures. The budgets count from the
# out_clk pin.
set_output_delay -clock out_clk -max  4.0 [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_data[*] out_valid}]

# ==============================================================================
# Register ring, against the ring clock
# ==============================================================================

set_input_delay  -clock ring_clk -max 45.0 [get_ports ring_in]
set_input_delay  -clock ring_clk -min  0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min  0.0 [get_ports ring_out]

# ==============================================================================
# Reset pads
# ==============================================================================

# Each reset pad is sampled by a two-flop synchronizer in its own domain and
# has no timing relation to any clock, so its path is bounded instead of timed.
# The input delay against the domain's clock only gives the path a start, and
# the bound replaces that clock's period.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock link_clk 0.0 [get_ports link_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n ring_rst_n}]
