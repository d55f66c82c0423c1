# ------------------------------------------------------------------------------
# crossings.sdc    Bounds on paths between the asynchronous clocks
# ------------------------------------------------------------------------------

# The clocks are mutually asynchronous, and every crossing lands on a two-flop
# synchronizer or on data that a synchronized pointer or toggle qualifies.
# Each direction is bounded below the faster period so that Gray pointer bits
# and held words arrive within one destination cycle, and hold is not timed.

# Receive FIFO write pointers, words, link-side counters and reset levels into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Read pointers, output FIFO words and reset levels into the link domain
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Mailbox request, command, data and reset levels into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Mailbox acknowledge, response and reset levels into the ring domain
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
