# ------------------------------------------------------------------------------
# eco_hooks.tcl    Router commands of the metal-only change
# ------------------------------------------------------------------------------

# Detailed route of the nets of a metal-only change. Antennas are cured with
# metal bridges alone, because the router's own cure may add cells.
proc route_metal_only {drc_report iterations time_limit} {
  detailed_route \
    -output_drc         $drc_report \
    -droute_end_iter    $iterations \
    -droute_time_limit  $time_limit \
    -bridge_antennas
}

# Opens, dead ends and rule markers of a routed layout; any one fails.
proc check_routed_layout {drc_report} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "$faults wiring faults in the layout"
  }
  detailed_route -check_only -output_drc $drc_report
  if {![file exists $drc_report]} {
    error "the rule check wrote no report $drc_report"
  }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^violation type:} $text]
  if {$markers > 0 || [string trim $text] ne ""} {
    error "[expr {max($markers, 1)}] rule markers in the layout, see $drc_report"
  }
}
