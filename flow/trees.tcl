# ------------------------------------------------------------------------------
# trees.tcl    Clock tree queries and edits shared by the stages
# ------------------------------------------------------------------------------

# Clock pins of registers, gates and banks on a net, found through the
# wrappers' clock gates and muxes, with the gates themselves
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match $::clock_gate_pattern $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc sink_centre {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [clock_sinks $net] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  puts [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
}

# The inverting cell at the head of the forwarded clock's path to its pad
proc forwarded_clock_input {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $::out_clock_pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1} {
    error "expected one cell $::out_clock_pattern, found [llength $cells]"
  }
  return [[lindex $cells 0] findITerm A]
}

proc mux_of_tree {port} {
  set muxes {}
  foreach iterm [[core_net_of_port $port] getITerms] {
    set inst [$iterm getInst]
    if {[string match $::clock_mux_pattern [$inst getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      lappend muxes $inst
    }
  }
  return $muxes
}

proc is_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![is_gate $inst]}]
}

proc is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock pins of registers and banks behind a net
proc tree_leaves {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst] || [is_buffer $inst]} {
        lappend nets [output_net $inst]
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers of a trunk and the pins that it ends on. The wire repair names its
# buffers wire.
proc trunk_of {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [regexp {^(clock_trunk|clock_fork|clock_head|wire)} [$inst getName]]} {
        lappend buffers $inst
        lappend nets [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

proc centre_of {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Loads of a net in square tiles of the given side, at most a cluster each
proc groups_of {pins side} {
  set tiles [dict create]
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set tile "[expr {int([microns $x] / $side)}] [expr {int([microns $y] / $side)}]"
    dict lappend tiles $tile [list [microns $x] $iterm]
  }
  set groups {}
  dict for {tile members} $tiles {
    set members [lsort -real -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $::clock_cluster_size} {
      set last [expr {$first + $::clock_cluster_size - 1}]
      lappend groups [lmap member [lrange $members $first $last] {lindex $member 1}]
    }
  }
  return $groups
}

# A buffer in front of some loads of one net. Gates and muxes are kept cells,
# so they are freed while their pins move.
proc buffer_loads {pins cell name {location {}}} {
  set kept {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  set options [list -buffer_cell $cell -load_pins [get_pins [lmap iterm $pins {$iterm getName}]] \
    -buffer_name $name -net_name $name]
  if {[llength $location] > 0} {
    lappend options -location $location
  }
  set buffer [insert_buffer {*}$options]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return $buffer
}

# Buffers in tiles that double in size until the net drives a cluster at most
proc spread_loads {net} {
  set side $::clock_trunk_span
  while {1} {
    set pins {}
    foreach iterm [loads $net] {
      if {![[[$iterm getInst] getMaster] isPad]} {
        lappend pins $iterm
      }
    }
    if {[llength [loads $net]] <= $::clock_cluster_size} {
      break
    }
    foreach group [groups_of $pins $side] {
      if {[llength $group] > 1} {
        buffer_loads $group $::clock_trunk_buffer clock_trunk [centre_of $group]
      }
    }
    set side [expr {2 * $side}]
  }
}

# Delay cells in front of the loads of a net, long cells first. A buffer
# drives the loads, unless the net already ends on a single buffer.
proc delay_net {net missing} {
  set pins  [loads $net]
  set cells 0
  if {[llength $pins] > 1 || ![is_buffer [[lindex $pins 0] getInst]]} {
    buffer_loads $pins $::clock_delay_driver clock_delay
    set missing [expr {$missing - $::clock_short_step}]
    set cells 1
  }
  while {$missing > $::clock_long_step} {
    buffer_loads [loads $net] $::clock_long_delay clock_delay
    set missing [expr {$missing - $::clock_long_step}]
    incr cells
  }
  foreach {cell step} $::clock_medium_delays {
    if {$missing > $step} {
      buffer_loads [loads $net] $cell clock_delay
      set missing [expr {$missing - $step}]
      incr cells
    }
  }
  while {$missing > 0.7 * $::clock_short_step} {
    buffer_loads [loads $net] $::clock_short_delay clock_delay
    set missing [expr {$missing - $::clock_short_step}]
    incr cells
  }
  return $cells
}

# Delay cells behind each sink of a trunk until the registers behind every
# sink arrive together, long cells first
proc balance_trunk {net {tolerance 0.0}} {
  lassign [trunk_of $net] sinks buffers
  set heads {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_buffer $inst]} {
      lappend heads $inst
    }
  }
  set arrivals [lmap inst $heads {mean_arrival [tree_leaves [output_net $inst]]}]
  set target [tcl::mathfunc::max {*}$arrivals]
  set cells 0
  foreach inst $heads arrival $arrivals {
    set missing [expr {$target - $arrival - $tolerance / 2}]
    if {$missing < 0.7 * $::clock_short_step || $target - $arrival <= $tolerance} {
      continue
    }
    incr cells [delay_net [output_net $inst] $missing]
  }

  # Trim with short cells against the estimated wires
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap inst $heads {mean_arrival [tree_leaves [output_net $inst]]}]
    set target [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach inst $heads arrival $arrivals {
      if {$target - $arrival > max(0.7 * $::clock_short_step, $tolerance)} {
        buffer_loads [loads [output_net $inst]] $::clock_short_delay clock_delay
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr cells $added
  }
  set arrivals [lmap inst $heads {mean_arrival [tree_leaves [output_net $inst]]}]
  puts [format "%s: %d sinks on %d trunk buffers, %d delay cells, registers at %.3f to %.3f ns" \
    [$net getName] [llength $heads] [llength $buffers] $cells \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Arrival that a mux's registers would have in shift mode, from the functional
# arrivals: the test input, the mux's own delay and the tree behind it
proc shift_arrival {iterm} {
  set mux      [$iterm getInst]
  set output   [get_pins [$mux getName]/X]
  set selected [get_pins [$mux getName]/A0]
  set behind   [expr {[mean_arrival [tree_leaves [[$mux findITerm X] getNet]]] - [get_property $output arrival_max_rise]}]
  set through  [expr {[get_property $output arrival_max_rise] - [get_property $selected arrival_max_rise]}]
  return [expr {[get_property [get_pins [$iterm getName]] arrival_max_rise] + $through + $behind}]
}

proc source_pad {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isPad]} {
      return $driver
    }
    set input [$driver findITerm [expr {[string match $::clock_mux_pattern [$driver getName]] ? "A0" : "A"}]]
    set net [$input getNet]
  }
}

# Roots fed by one clock pad are brought to the mean arrival of the latest by
# delay cells at the earlier roots.
proc align_roots {roots} {
  set sources [dict create]
  foreach net $roots {
    dict lappend sources [[source_pad $net] getName] $net
  }
  dict for {pad nets} $sources {
    if {[llength $nets] < 2} {
      continue
    }
    set arrivals [lmap net $nets {mean_arrival [tree_leaves $net]}]
    set target   [tcl::mathfunc::max {*}$arrivals]
    foreach net $nets arrival $arrivals {
      set cells 0
      if {$target - $arrival > 0.7 * $::clock_short_step} {
        set cells [delay_net $net [expr {$target - $arrival}]]
      }
      puts [format "%s: tree of %s at %.3f ns, %d delay cells to %.3f ns" $pad [$net getName] $arrival $cells $target]
    }
  }
}

# Roots of the trees: the core clock's net and the output of each clock mux
proc clock_roots {} {
  set roots [list [core_net_of_port core_clk]]
  foreach inst [$::block getInsts] {
    if {[string match $::clock_mux_pattern [$inst getName]]} {
      lappend roots [[$inst findITerm X] getNet]
    }
  }
  return $roots
}
