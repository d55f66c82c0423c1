# ------------------------------------------------------------------------------
# func.sdc    Functional mode constraints
# ------------------------------------------------------------------------------

source constraints/clocks.sdc

# ==============================================================================
# Mode
# ==============================================================================

# Test mode and scan shift are off in normal operation, so every clock mux
# passes its functional clock and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable register stays low outside memory BIST, so the bank inputs
# follow the merger and the update engine.
set_case_analysis 0 [get_pins {u_core.u_mbist.bist_enable$*/Q}]

source constraints/ports.sdc
source constraints/crossings.sdc
