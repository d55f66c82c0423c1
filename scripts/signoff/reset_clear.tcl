# ------------------------------------------------------------------------------
# reset_clear.tcl    Hold at the SRAM pins after a core reset
# ------------------------------------------------------------------------------

foreach file $::env(CLEAR_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CLEAR_NETLIST)
link_design $::env(CLEAR_TOP)

# The mode's case analysis on the BIST enable register would keep A_BIST_EN
# constant, so a copy of the mode's file without that one line is read.
set free $::env(CLEAR_FREE_REGISTER)
set mode [open $::env(CLEAR_SDC)]
set kept {}
set dropped 0
foreach line [split [read $mode] \n] {
  if {[string match "set_case_analysis *" [string trim $line]] && [string first $free $line] >= 0} {
    incr dropped
    continue
  }
  lappend kept [string map [list {[file dirname [info script]]} [file dirname [file normalize $::env(CLEAR_SDC)]]] $line]
}
close $mode
if {$dropped != 1} {
  error "$::env(CLEAR_SDC) holds $dropped case analysis lines on $free, expected 1"
}
set free_sdc [file rootname $::env(CLEAR_OUT)].sdc
set copy [open $free_sdc w]
puts -nonewline $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $free_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLEAR_SPEF)

# The core reset register clears the core through the reset pins on the edge
# after core_rst_n falls, while the SRAMs sample the last accesses on that
# edge. The timer leaves clear arcs out by default, so they are switched on.
set sta_preset_clear_arcs_enabled 1

set register [get_cells $::env(CLEAR_REGISTER)]
if {[llength $register] != 1} {
  error "$::env(CLEAR_REGISTER) is not one cell of the netlist"
}
set launch  [get_pins -of_objects $register -filter "name == CLK"]
set macros  [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set inputs  [get_pins -of_objects $macros -filter "direction == input"]
set enables [get_pins -of_objects $macros -filter "name == A_BIST_EN"]

# ==============================================================================
# Pins with a hold check
# ==============================================================================

set report [open $::env(CLEAR_OUT) w]
set checked 0
set worst Inf
set required [dict create]
foreach path [find_timing_paths -from $launch -to $inputs -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string match */A_BIST_EN $pin]} {
    continue
  }
  incr checked
  set worst [expr {min($worst, $slack)}]
  puts $report "hold $pin [format %.4f $slack]"

  # The latest hold requirement of each macro's two enable pins
  if {[regexp {^(.*)/(A_MEN|A_BIST_MEN)$} $pin -> macro]} {
    set point [lindex [get_property $path points] end]
    set time  [expr {[get_property $point arrival] - $slack}]
    if {![dict exists $required $macro] || $time > [dict get $required $macro]} {
      dict set required $macro $time
    }
  }
}

# ==============================================================================
# A_BIST_EN
# ==============================================================================

# A_BIST_EN has no check in the macro's Liberty. Its earliest change after the
# edge must come after the hold requirement of the macro's enable pins on the
# same edge.
suppress_msg 1551
set_min_delay -1000 -from $launch -to $enables
set enable_count 0
set missing 0
foreach pin $enables {
  set name  [get_full_name $pin]
  set macro [string range $name 0 end-10]
  set paths [find_timing_paths -from $launch -to $pin -path_delay min]
  if {[llength $paths] == 0 || ![dict exists $required $macro]} {
    puts $report "enable $name - no path from the reset register to it or to its enables"
    incr missing
    continue
  }
  set point   [lindex [get_property [lindex $paths 0] points] end]
  set arrival [get_property $point arrival]
  set margin  [expr {$arrival - [dict get $required $macro]}]
  incr enable_count
  set worst [expr {min($worst, $margin)}]
  puts $report "enable $name [format %.4f $margin] arrival [format %.4f $arrival]"
}

# ==============================================================================
# Setup side of the next edges (release 1.4)
# ==============================================================================

# The core reset net closes each macro's memory gate for the edge after the
# clear, through an ordinary path that is timed with the clear arcs off.
# A_BIST_MEN and A_BIST_EN must then settle before the following edge, the
# first that a macro could take, less A_BIST_MEN's setup time.
if {[info exists ::env(CLEAR_SETUP)] && $::env(CLEAR_SETUP) ne ""} {
  set term_count 0
  set term_worst Inf
  set sta_preset_clear_arcs_enabled 0
  foreach macro $macros {
    set name [get_full_name $macro]
    set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set gate ""
    for {set hops 0} {$hops < 16 && $gate eq ""} {incr hops} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set gate $cell
      } else {
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    if {$gate eq ""} {
      error "no clock gate found in front of $name/A_CLK"
    }
    set enable [get_pins -of_objects $gate -filter "name == GATE"]
    set paths [find_timing_paths -from $launch -to $enable -path_delay max]
    if {[llength $paths] == 0} {
      puts $report "term [get_full_name $enable] - no path from the reset register"
      incr missing
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set term_worst [expr {min($term_worst, $slack)}]
    incr term_count
    puts $report "term [get_full_name $enable] [format %.4f $slack]"
  }

  set sta_preset_clear_arcs_enabled 1
  set memory_enables [get_pins -of_objects $macros -filter "name == A_BIST_MEN"]
  set_multicycle_path -setup 2 -from $launch -to $memory_enables
  set_max_delay 1000 -from $launch -to $enables
  set setup_count 0
  set setup_worst Inf
  set latest [dict create]
  foreach pin $memory_enables {
    set name  [get_full_name $pin]
    set paths [find_timing_paths -from $launch -to $pin -path_delay max]
    if {[llength $paths] == 0} {
      puts $report "setup $name - no path from the reset register"
      incr missing
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set point [lindex [get_property $path points] end]
    dict set latest [string range $name 0 end-11] [expr {[get_property $point arrival] + $slack}]
    set setup_worst [expr {min($setup_worst, $slack)}]
    incr setup_count
    puts $report "setup $name [format %.4f $slack]"
  }
  foreach pin $enables {
    set name  [get_full_name $pin]
    set macro [string range $name 0 end-10]
    set paths [find_timing_paths -from $launch -to $pin -path_delay max]
    if {[llength $paths] == 0 || ![dict exists $latest $macro]} {
      puts $report "setup $name - no path from the reset register, or no A_BIST_MEN beside it"
      incr missing
      continue
    }
    set point  [lindex [get_property [lindex $paths 0] points] end]
    set margin [expr {[dict get $latest $macro] - [get_property $point arrival]}]
    set setup_worst [expr {min($setup_worst, $margin)}]
    incr setup_count
    puts $report "setup $name [format %.4f $margin]"
  }
  puts $report "next edges: $term_count memory gate terms, worst [format %.4f $term_worst] ns, $setup_count A_BIST_MEN and A_BIST_EN pins, worst [format %.4f $setup_worst] ns, $missing without a path"
  set worst [expr {min($worst, $term_worst, $setup_worst)}]
}

puts $report "checked $checked pins with a hold check and $enable_count A_BIST_EN pins, $missing without a path, worst [format %.4f $worst] ns"
close $report
puts "reset clear: $checked pins with a hold check and $enable_count A_BIST_EN pins, $missing without a path, worst [format %.4f $worst] ns"
