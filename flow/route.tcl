# ------------------------------------------------------------------------------
# route.tcl    Global route, antennas, fillers and detailed route
# ------------------------------------------------------------------------------

source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold on the hit inputs is repaired once, on routed wires in mode shift,
# whose need covers mode func. Repaired at every stage, the delays added up
# and broke input setup in mode func.
set_false_path -hold -from [get_ports $deferred_hold_ports]

# ==============================================================================
# Global route
# ==============================================================================

foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The receive tree's wires grow more in routing than the transmit tree's
# delay cells, so the two are matched again on the routed estimate.
source flow/trees.tcl
align_roots [clock_roots]
estimate_parasitics -global_routing

# Repair on the routed estimate. The hold margin is that of the SRAM inputs,
# which the tables of the banks leave short. Setup repair keeps its hands off
# buffers, because those that the shift stage added look idle in this mode.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold  -hold_margin  $bank_hold_margin -hold_missed_only
detailed_placement
global_route -congestion_report_file $::env(FLOW_OUT).congestion.rpt

# ==============================================================================
# Antennas
# ==============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

# ==============================================================================
# Fillers
# ==============================================================================

# Plain fillers only, placed before detailed routing: the decap cells break
# the kit's Metal1 spacing rule.
filler_placement $filler_cells
global_connect
check_placement

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route \
  -output_drc         $::env(FLOW_OUT).drc.rpt \
  -droute_end_iter    $route_iterations \
  -droute_time_limit  $route_time_limit

# Repair on extracted wires, with the same margins, routing the changes
source $::env(FLOW_TOOL_HOOKS)
repair_on_extracted_wires $setup_margin $bank_hold_margin $platform_dir/rcx_patterns.rules

check_antennas

# The router's patches are dropped by extraction, so the design is saved first.
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
