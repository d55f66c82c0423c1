# ------------------------------------------------------------------------------
# banyoles_twc_counts.toml    Sign-off of the receive counter change of release 1.5
# ------------------------------------------------------------------------------

include = "signoff/banyoles_twc.limits.toml"
name    = "banyoles_twc_counts"
design  = "build/counts/src/design.json"

# The design and bench are the patched copy of the sources, the netlist its
# synthesis, and the layout the change on the routed database of release 1.4.
[files]
synth = "build/counts_synth/banyoles_twc.v"
def   = "build/counts/banyoles_twc.def"
gds   = "build/counts/banyoles_twc.gds"

# ------------------------------------------------------------------------------
# Receive counter change of release 1.5 on the routed layout of release 1.4
# ------------------------------------------------------------------------------

[frozen]
start  = "build/assert/banyoles_twc.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = [
  # outputs of the spare a21oi and inverter of each port
  "eco15_*",
  # own-clear terms of the three link halves, now read by the a21oi cells alone
  "_01938_", "_01701_", "_02284_",
  # state bits of the three link handshakes, which now also reach the a21oi cells
  "_01789_", "_01900_", "_02011_", "u_core.g_port*.u_rx_fifo.u_link_bridge.state*1*",
  # tie nets of the used groups, which keep their other spare inputs
  "spare_14_low_*", "spare_23_low_*", "spare_61_low_*",
]
reason = "the nets of the receive counter change and their tie nets are routed anew on the signal layers with every other wire held in place; the two neighbours over used spare cells, which the router was free to move, kept their wires"

# ------------------------------------------------------------------------------
# Targets of the change
# ------------------------------------------------------------------------------

# No cell of release 1.4 is added, removed, resized or moved, and only the
# nets of the change are routed anew. The sign-off gives no figure for the
# clear paths, the timed simulations, the random and four-state starts or the
# base layers, so make signoff runs own checks for them.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 21

# ------------------------------------------------------------------------------
# Core reset pad
# ------------------------------------------------------------------------------

# core_rst_n is driven from core_clk in release 1.3 (specification, section
# 11.3), and clears both stages of the core synchronizer.
[[timing.port]]
name     = "core_rst_n"
modes    = ["func", "bist"]
input_ns = [4.0, 8.0]
driver   = "sg13g2_buf_8"

[[timing.offset]]
name   = ["u_core.u_core_reset.u_sync.stage1$_DFF_P_", "u_core.u_core_reset.u_sync.stage2$_DFF_P_"]
reason = "the core reset pad's two registers sit on leaves of the frozen core clock tree up to 0.60 ns after the tree's mean at slow, which a metal-only change cannot move; their setup, hold, recovery and removal are timed at their own arrival and pass"

# ------------------------------------------------------------------------------
# Power and static drop at full load
# ------------------------------------------------------------------------------

# Power is taken over the steady window of the full_load run, which is full
# load at the typical corner. The analysis charges each macro its clock energy
# weighted by its enables' duty cycles taken apart, which misses most accesses
# behind the gated bank clock, so each macro kind is charged the rest of its
# counted-access power per macro on top (Banyoles-TWC Power, section 6). The
# check own-macro-power fails when these values drift from the current runs.
[power]
from_ns = "full_load_start_ns"
to_ns   = "full_load_end_ns"

[power.macro_mw]
RM_IHPSG13_1P_512x64_c2_bm_bist = 0.931
RM_IHPSG13_1P_256x32_c2_bm_bist = 0.349

# ------------------------------------------------------------------------------
# Corners, with the pad library beside the cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/counts/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/counts/src/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["build/counts/src/constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad cells and bond pads, whose views come from the flow's IHP platform. The
# pad library's LEF holds the corner and filler cells too.
[[macro]]
name  = "sg13g2_IOPadIn"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/input_pad_model.sv"]
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_ring_out/pad"]
reason = "the 8 pF board load lies above the pad's Liberty limits of 2.63 pF and 1.2 ns but inside its characterized tables"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added in the layout; only test mode routes the chains to out_data[7:0]"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_rx_fifo.write_gray", "u_core.g_port[*].u_rx_fifo.read_gray",
          "u_core.u_out_fifo.write_gray", "u_core.u_out_fifo.read_gray"]
reason = "FIFO pointers in Gray code, so one bit changes per step and a sample is the old or the new pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_rx_fifo.malformed_gray", "u_core.g_port[*].u_rx_fifo.dropped_gray"]
reason = "link-side counters in Gray code that saturate, so a sample is the old or the new count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mailbox.request_toggle", "u_core.u_mailbox.acknowledge_toggle",
          "u_core.g_port[*].u_rx_fifo.count_toggle", "u_core.g_port[*].u_link_rx.busy",
          "u_core.u_out_fifo.busy_q"]
reason = "mailbox request and acknowledge toggles, one level change per command; counter event toggle, one level change per count; hit-in-progress and lane-busy levels that wake the pointer synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_rx_fifo.u_link_bridge.state", "u_core.g_port[*].u_rx_fifo.u_link_bridge.request",
          "u_core.g_port[*].u_rx_fifo.u_core_bridge.state", "u_core.g_port[*].u_rx_fifo.u_core_bridge.request",
          "u_core.u_out_fifo.u_link_bridge.state", "u_core.u_out_fifo.u_link_bridge.request",
          "u_core.u_out_fifo.u_core_bridge.state", "u_core.u_out_fifo.u_core_bridge.request",
          "u_core.u_mailbox.u_ring_bridge.state", "u_core.u_mailbox.u_ring_bridge.request",
          "u_core.u_mailbox.u_core_bridge.state", "u_core.u_mailbox.u_core_bridge.request"]
reason = "reset handshake levels of the shared blocks, coded so that each step of the handshake changes one bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_port[*].u_rx_fifo.g_entry[*].value"]
to     = ["u_core.g_port[*].u_rx_fifo.head_hit"]
reason = "receive FIFO words, written before the write pointer that exposes them and read behind its synchronized copy"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_out_fifo.g_entry[*].value"]
to     = ["u_core.u_link_tx.out_data"]
reason = "output FIFO words, written before the write pointer that exposes them and read behind its synchronized copy"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_node.command_frame"]
to     = ["u_core.u_mailbox.command_opcode", "u_core.u_mailbox.command_address", "u_core.u_mailbox.command_data"]
reason = "command held by the ring until acknowledged, taken when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mailbox.held_status", "u_core.u_mailbox.held_data"]
to     = ["u_core.u_ring_node.transmit_shift"]
reason = "response held by the core until the next command, taken when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "outside pins, each sampled by the first stage of the two-flop reset synchronizer of its own domain, which in functional mode only the data input takes"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and each reset pad acts directly; the tester changes the resets only while the scan clock is stopped"
