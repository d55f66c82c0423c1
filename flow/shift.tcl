# ------------------------------------------------------------------------------
# shift.tcl    Hold repair of the scan shift mode
# ------------------------------------------------------------------------------

# Run with the shift constraints as FLOW_SDC. In test mode every register
# hangs on core_clk through the clock muxes, so chains that cross from the
# link and ring trees into the core tree meet hold checks that the functional
# mode does not have.
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold on the hit inputs is repaired once, on routed wires in mode shift,
# whose need covers mode func. Repaired at every stage, the delays added up
# and broke input setup in mode func.
set_false_path -hold -from [get_ports $deferred_hold_ports]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
report_design_area

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
