# ------------------------------------------------------------------------------
# bist_enable_window.tcl    Arrival at every SRAM's A_BIST_EN in mode bist
# ------------------------------------------------------------------------------

foreach file $::env(BIST_ENABLE_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(BIST_ENABLE_NETLIST)
link_design $::env(BIST_ENABLE_TOP)

# ==============================================================================
# Mode bist with the enable free
# ==============================================================================

# Mode bist holds the BIST enable register at 1 by case analysis, so its net
# carries no arrival there. A copy of the mode's file without that one line is
# read instead, and the run stops if the line is not found exactly once. A
# file that sources its neighbours from its own folder keeps that folder.
set register $::env(BIST_ENABLE_REGISTER)
set output   $::env(BIST_ENABLE_DIR)
set folder   [file dirname [file normalize $::env(BIST_ENABLE_SDC)]]

set mode [open $::env(BIST_ENABLE_SDC)]
set kept {}
set dropped 0
foreach line [split [read $mode] \n] {
  if {[string match "set_case_analysis *" [string trim $line]] && [string first $register $line] >= 0} {
    incr dropped
    continue
  }
  lappend kept [string map [list {[file dirname [info script]]} $folder] $line]
}
close $mode
if {$dropped != 1} {
  error "$::env(BIST_ENABLE_SDC) holds $dropped case analysis lines on $register, expected 1"
}

set free_sdc $output/bist_free.sdc
set copy [open $free_sdc w]
puts -nonewline $copy [join $kept \n]
close $copy

read_sdc $free_sdc
set_propagated_clock [all_clocks]
read_spef $::env(BIST_ENABLE_SPEF)

# Clock period and uncertainty as read, for the window
write_sdc -digits 4 $output/bist_free_flat.sdc

# ==============================================================================
# Arrivals
# ==============================================================================

# A_BIST_EN has no check in the macro's Liberty. Loose path delays make it a
# path end so that the path search reports its arrivals. The warning that the
# pin is no timing endpoint is expected, so it is suppressed.
set macros  [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set enables [get_pins -quiet -of_objects $macros -filter "name == A_BIST_EN"]

suppress_msg 1551
set_max_delay  1000 -to $enables
set_min_delay -1000 -to $enables

proc enable_arrival {delay edge pin} {
  set ends [find_timing_paths -path_delay $delay -${edge}_to $pin]
  if {[llength $ends] == 0} {
    return {- -}
  }
  set end   [lindex $ends 0]
  set point [lindex [get_property $end points] end]
  return [list [format %.4f [get_property $point arrival]] [get_full_name [get_property $end startpoint]]]
}

set table [open $output/arrivals.txt w]
puts $table "# instance cell startpoint late_rise_ns late_fall_ns early_rise_ns early_fall_ns clock_early_ns clock_late_ns clocks"
foreach macro $macros {
  set name  [get_full_name $macro]
  set pin   [get_pins -quiet $name/A_BIST_EN]
  set clock [get_pins -quiet $name/A_CLK]
  set row   [list $name [get_property $macro ref_name]]

  if {[llength $pin] == 0 || [llength $clock] == 0} {
    puts $table [join [concat $row - - - - - - - -] " "]
    continue
  }

  lassign [enable_arrival max rise $pin] late_rise start
  lassign [enable_arrival max fall $pin] late_fall
  lassign [enable_arrival min rise $pin] early_rise
  lassign [enable_arrival min fall $pin] early_fall
  if {$start eq "-"} {
    puts $table [join [concat $row - $late_rise $late_fall $early_rise $early_fall - - -] " "]
    continue
  }

  # The macro samples on the rising edge of A_CLK, early for setup, late for hold
  set clock_early [format %.4f [get_property $clock arrival_min_rise]]
  set clock_late  [format %.4f [get_property $clock arrival_max_rise]]
  set clocks {}
  foreach clock_object [get_property $clock clocks] {
    lappend clocks [get_name $clock_object]
  }
  set clocks [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}]
  puts $table [join [concat $row $start $late_rise $late_fall $early_rise $early_fall $clock_early $clock_late $clocks] " "]
}
puts $table "# end"
close $table

# ==============================================================================
# Worst paths
# ==============================================================================

report_checks -path_delay max -to $enables -format full_clock_expanded -digits 3
report_checks -path_delay min -to $enables -format full_clock_expanded -digits 3
