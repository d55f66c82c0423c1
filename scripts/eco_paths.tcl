# ------------------------------------------------------------------------------
# eco_paths.tcl    Worst paths through the nets of the change
# ------------------------------------------------------------------------------

foreach file $::env(PATHS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(PATHS_NETLIST)
link_design banyoles_twc

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# ==============================================================================
# Paths
# ==============================================================================

# One line for each point and check: slack, or '-' where no timed path runs
# through the net or to the pin (a tie, or a net held constant in the mode).
set delay $::env(PATHS_DELAY)
set report [open $::env(PATHS_OUT) w]
set points [open $::env(PATHS_POINTS)]
foreach line [split [string trim [read $points]] \n] {
  lassign $line kind name
  set from {}
  if {$kind eq "net"} {
    set object [get_nets -quiet [string map {\\ {}} $name]]
    set option -through
  } else {
    set object [get_pins -quiet $name]
    set option -to
    if {$kind eq "scan"} {
      set from [list -from [get_ports scan_en]]
    }
  }
  if {[llength $object] == 0} {
    puts $report "$kind:$name\tabsent\t-\t-\t-"
    continue
  }
  set ends [find_timing_paths {*}$from $option $object -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $report "$kind:$name\tuntimed\t-\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  puts $report [format "%s\ttimed\t%.4f\t%s\t%s" $kind:$name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $points

# Worst slack of the mode at this corner
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
puts $report [format "*\tworst\t%.4f\t%s\t%s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
close $report
