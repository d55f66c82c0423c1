# ------------------------------------------------------------------------------
# finish.tcl    Final checks, netlist, parasitics and timing
# ------------------------------------------------------------------------------

source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Fillers
# ==============================================================================

# The router's antenna repair may leave decap cells beside its diodes. They
# break the kit's Metal1 spacing rule, so each becomes the plain filler of its
# width, which changes no wire.
set fillers [dict create]
foreach cell $filler_cells {
  set master [[ord::get_db] findMaster $cell]
  dict set fillers [$master getWidth] $master
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  if {![dict exists $fillers [$master getWidth]]} {
    error "no filler as wide as [$master getName] for [$inst getName]"
  }
  $inst swapMaster [dict get $fillers [$master getWidth]]
  puts "[$inst getName]: [$master getName] replaced by [[$inst getMaster] getName]"
}

# ==============================================================================
# Checks
# ==============================================================================

check_placement
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Views
# ==============================================================================

write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog -remove_cells [concat $corner_cell $io_filler_cells $filler_cells] $::env(FLOW_OUT).v

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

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
puts "setup total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
puts "hold worst slack [format %.3f [sta::worst_slack -min]] ns"
