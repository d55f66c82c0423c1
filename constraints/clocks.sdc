# ------------------------------------------------------------------------------
# clocks.sdc    Functional clocks, shared by modes func and bist
# ------------------------------------------------------------------------------

# ==============================================================================
# Core clock, 115 MHz
# ==============================================================================

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ==============================================================================
# Link clock, 100 MHz, receive and transmit trees
# ==============================================================================

create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.300 [get_clocks link_clk]
set_clock_uncertainty -hold  0.050 [get_clocks link_clk]

# The board holds link_clk high for 45% to 55% of its period, so its falling
# edge may come 0.5 ns early or late. out_clk starts from that edge.
set_clock_latency -source -fall -early -0.5 [get_clocks link_clk]
set_clock_latency -source -fall -late   0.5 [get_clocks link_clk]

# Forwarded output clock, the transmit clock inverted and delayed to centre
# its rising edge between two word changes
create_generated_clock -name out_clk -source [get_ports link_clk] -divide_by 1 -invert [get_ports out_clk]
set_clock_uncertainty -setup 0.300 [get_clocks out_clk]
set_clock_uncertainty -hold  0.050 [get_clocks out_clk]

# ==============================================================================
# Ring clock, 10 MHz
# ==============================================================================

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.000 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05
