# ------------------------------------------------------------------------------
# clocks.tcl    Insertion delay and skew of each clock tree
# ------------------------------------------------------------------------------

source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Clock pins of registers and banks below a net, through buffers, inverters
# and clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set gate [string match $::clock_gate_pattern [$master getName]]
      if {[$master isBlock] || (!$gate && [$master isSequential] && $pin eq "CLK")} {
        lappend sinks $iterm
        continue
      }
      if {[$master isPad] || [string match $::clock_mux_pattern [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# ==============================================================================
# Trees
# ==============================================================================

# Each clock mux heads the tree that its name gives.
set trees [list core [core_net_of_port core_clk]]
foreach inst [$block getInsts] {
  if {[regexp {u_(\w+)_clock_mux} [$inst getName] -> name] &&
      [string match $clock_mux_pattern [$inst getName]]} {
    lappend trees $name [[$inst findITerm X] getNet]
  }
}

# ==============================================================================
# Report
# ==============================================================================

# Late arrivals are those of the slow corner and early ones of the fast
# corner, both with the constraints' derates.
set report [open $::env(FLOW_OUT) w]
set header [format "%-9s %6s %5s %9s %9s %9s %7s %9s %9s %9s %7s %9s" tree sinks banks \
  "slow min" "slow max" "slow mean" skew "fast min" "fast max" "fast mean" skew "slew max"]
puts $report $header
puts $header
foreach {name net} $trees {
  set late  {}
  set early {}
  set slews {}
  set banks 0
  foreach iterm [tree_sinks $net] {
    set pin [get_pins [$iterm getName]]
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr banks
    }
  }
  set count [llength $late]
  set late  [lsort -real $late]
  set early [lsort -real $early]
  set line [format "%-9s %6d %5d %9.3f %9.3f %9.3f %7.3f %9.3f %9.3f %9.3f %7.3f %9.3f" $name $count $banks \
    [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [expr {[lindex $early end] - [lindex $early 0]}] [tcl::mathfunc::max {*}$slews]]
  puts $report $line
  puts $line
}

# The forwarded clock against the register that launches out_valid
set pad_pin [get_pins [[[pad_of_port out_clk] findITerm c2p] getName]]
set line [format "out_clk pad input: slow %.3f ns, fast %.3f ns" \
  [get_property $pad_pin arrival_max_rise] [get_property $pad_pin arrival_min_rise]]
puts $report $line
puts $line
close $report
