# ------------------------------------------------------------------------------
# banyoles_twc.limits.toml    Sign-off limits of the Banyoles-TWC chip
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                        # ceiling, twice the 18,000-cell synthesized size

[limits]
ir_drop_pct = 1.6                    # 2% per rail at 1.25 x full-load power

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=full_load"          # three ports at line rate, updates at full ring rate

[timing]
max_delay_ns = 8.0                   # clock-domain crossings and asynchronous inputs

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 8.695               # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "link_clk"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "out_clk"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0                # 25 MHz scan shift, every flop on core_clk
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports, functional and memory BIST modes
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "hit*"
modes    = ["func", "bist"]
input_ns = [0.8, 4.5]
driver   = "sg13g2_buf_8"
against  = "pin"

[[timing.port]]
name      = ["out_data", "out_valid"]
modes     = ["func", "bist"]
output_ns = [-1.0, 4.0]              # 4.0 ns setup before and 1.0 ns hold after out_clk
load_ff   = 8000
against   = "pin"

[[timing.port]]
name     = "ring_in"
modes    = ["func", "bist"]
input_ns = [0.0, 45.0]
driver   = "sg13g2_buf_8"
against  = "pin"

[[timing.port]]
name      = "ring_out"
modes     = ["func", "bist"]
output_ns = [0.0, 45.0]
load_ff   = 8000
against   = "pin"

[[timing.port]]
name    = "*"
modes   = ["func", "bist"]
driver  = "sg13g2_buf_8"
load_ff = 8000
against = "pin"

# ------------------------------------------------------------------------------
# Ports, scan shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_8"
load_ff   = 8000
against   = "pin"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_hits_per_kcycle"     # 3 ports x 25 Mhit/s is 652 per 1,000 core cycles
min    = 650

[[goal]]
figure = "die_area_um2"              # 2,407 um square outline, fixed at RTL freeze
max    = 5793649
