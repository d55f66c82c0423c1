# ------------------------------------------------------------------------------
# synthesis.sdc    Functional and BIST paths together, for synthesis
# ------------------------------------------------------------------------------

source constraints/clocks.sdc

# ==============================================================================
# Mode
# ==============================================================================

# Test mode and scan shift are off. The BIST enable register is left free, so
# the functional and the BIST paths into the banks are both built for speed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc

# ==============================================================================
# Output word
# ==============================================================================

# The word path holds only placed cells (register, output mux, pad). With
# ideal clocks synthesis misses the forwarded clock's own delay and would see
# the path fail by that much, so it is left to the timing of the layout.
set_false_path -to [get_ports {out_data[*] out_valid}]
