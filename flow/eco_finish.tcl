# ------------------------------------------------------------------------------
# eco_finish.tcl    Checks, netlist and parasitics of the changed layout
# ------------------------------------------------------------------------------

# Run with the spliced DEF as FLOW_DEF.
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Checks
# ==============================================================================

check_placement
source $::env(ECO_TOOL_HOOKS)
check_routed_layout $::env(FLOW_OUT).drc.rpt
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Views
# ==============================================================================

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog -remove_cells [concat $corner_cell $io_filler_cells $filler_cells] $::env(FLOW_OUT).v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef

set report $::env(FLOW_OUT).rpt
report_checks -path_delay max -corner slow -format summary -group_path_count 1 > $report
report_checks -path_delay min -corner fast -format summary -group_path_count 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 2 -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts "setup worst slack [format %.3f [sta::worst_slack -max]] ns"
puts "hold worst slack [format %.3f [sta::worst_slack -min]] ns"
