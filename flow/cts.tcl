# ------------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair
# ------------------------------------------------------------------------------

source flow/open.tcl

source flow/trees.tcl

# ==============================================================================
# Clock muxes
# ==============================================================================

# The receive mux stands where link_clk enters the core, at the southwest
# corner between the hit ports. The transmit mux stands among the output FIFO
# read half and the output registers, so that link_clk crosses the die once as
# a buffered trunk and the transmit tree stays short.
set link_pad  [pad_of_port link_clk]
set entry     [[$link_pad findITerm p2c] getBBox]
set core      [$block getCoreArea]
set clock_pin [forwarded_clock_input]
foreach mux [mux_of_tree link_clk] {
  set output [[$mux findITerm X] getNet]
  if {$clock_pin in [$output getITerms]} {
    move_to $mux {*}[sink_centre $output]
  } else {
    move_to $mux [$core xMin] [expr {max([$core yMin], [$entry yMin])}]
  }
}
detailed_placement

# ==============================================================================
# Test inputs
# ==============================================================================

# The test inputs of the clock muxes are taken off core_clk while the trees
# are built and balanced, so that the core trunk reaches only the core's own
# gates and registers and the arrivals behind each mux are its own.
set core_root  [core_net_of_port core_clk]
set test_pins  {}
foreach iterm [$core_root getITerms] {
  if {[string match $clock_mux_pattern [[$iterm getInst] getName]]} {
    lappend test_pins $iterm
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    [$iterm getInst] setDoNotTouch 1
  }
}

# ==============================================================================
# Trees behind the clock gates
# ==============================================================================

# Loads split into a number of groups by halving along the longer side, each
# group within the cluster size
proc split_groups {members count} {
  if {$count <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]

  set first_count [expr {$count / 2}]
  set size        [llength $members]
  set first_size  [expr {round(double($size) * $first_count / $count)}]
  set first_size  [expr {min($first_size, $first_count * $::clock_cluster_size)}]
  set first_size  [expr {max($first_size, $size - ($count - $first_count) * $::clock_cluster_size)}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

# Half the perimeter of a group's box
proc group_span {members} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# One buffer for each group of up to a cluster of pins, at the group's centre.
# A group of flops wider than the span limit is halved again. Where more than a
# cluster of buffers result, they are grouped again.
proc cluster_pins {pins cell name} {
  while {[llength $pins] > 0} {
    set members {}
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list [microns $x] [microns $y] $iterm]
    }
    set count [expr {([llength $pins] + $::clock_cluster_size - 1) / $::clock_cluster_size}]
    set groups {}
    set pending [split_groups $members $count]
    while {[llength $pending] > 0} {
      set pending [lassign $pending group]
      if {$name eq "clock_leaf" && [llength $group] > 1 && [group_span $group] > $::clock_group_span} {
        lappend pending {*}[split_groups $group 2]
      } else {
        lappend groups $group
      }
    }
    set buffers {}
    foreach group $groups {
      set group_pins [lmap member $group {lindex $member 2}]
      set buffer [buffer_loads $group_pins $cell $name [centre_of $group_pins]]
      lappend buffers [$buffer findITerm A]
    }
    if {[llength $buffers] <= $::clock_cluster_size} {
      return
    }
    set pins $buffers
    set cell $::clock_fork_buffer
    set name clock_fork
  }
}

# The tree behind one gate. Registers hang on leaf buffers in groups by place,
# and gates below it on fork buffers. Where a gate drives both, its own
# registers sit behind one more buffer, so that they can be delayed to meet
# the registers behind the gates below.
proc build_gated_tree {gate} {
  set net [output_net $gate]
  set flops {}
  set gates {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $iterm
    } elseif {[is_flop $inst]} {
      lappend flops $iterm
    }
  }
  if {[llength $gates] > 0 && [llength $flops] > 0} {
    set head  [buffer_loads $flops $::clock_fork_buffer clock_local [centre_of $flops]]
    set flops [loads [output_net $head]]
  }
  if {[llength $flops] > 0} {
    cluster_pins $flops $::clock_leaf_buffer clock_leaf
  }
  if {[llength $gates] > $::clock_cluster_size} {
    cluster_pins $gates $::clock_fork_buffer clock_fork
  }

  # A gate of its own moves to the centre of what it drives.
  if {[$gate getName] ni $::unit_placed} {
    place_gate $gate [centre_of [loads $net]]
  }
}

proc place_gate {gate centre} {
  set touch [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  move_to $gate [dbu [lindex $centre 0]] [dbu [lindex $centre 1]]
  $gate setDoNotTouch $touch
}

# Gates that drive other gates are built last, once the gates below them
# stand where their trees need them.
set lower_gates {}
set upper_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set upper 0
  foreach iterm [loads [output_net $inst]] {
    if {[is_gate [$iterm getInst]]} {
      set upper 1
    }
  }
  if {$upper} {
    lappend upper_gates $inst
  } else {
    lappend lower_gates $inst
  }
}
# A unit gate and the gates below it stand together at the centre of the
# unit's flops, so that the unit gate's own net stays short and the long
# wires lie behind the gates below it.
set unit_placed {}
foreach upper $upper_gates {
  set gates [list $upper]
  set pins  {}
  foreach iterm [loads [output_net $upper]] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $inst
      lappend pins {*}[loads [output_net $inst]]
    } else {
      lappend pins $iterm
    }
  }
  set centre [centre_of $pins]
  foreach gate $gates {
    place_gate $gate $centre
    lappend unit_placed [$gate getName]
  }
}
detailed_placement

foreach gate [concat $lower_gates $upper_gates] {
  build_gated_tree $gate
}
puts "gated trees: [llength $lower_gates] register gates, [llength $upper_gates] unit gates"
detailed_placement

# IHP's cells allow a fanout of 8, clocks included, so no cluster is larger.
set_max_fanout $clock_cluster_size [current_design]

# ==============================================================================
# Always-on trunks
# ==============================================================================

# The core root and the output of each clock mux head the always-on trees.
set roots [clock_roots]

# Ungated registers reach the root in groups by place, each group behind a
# branch buffer. The branches share one head buffer and its balancing delay,
# and reach it over a trunk of their own. The root then drives gates and that
# head over its trunk. Pads on a root stay where they are.
set shared {}
foreach root $roots {
  set flops {}
  set pads  {}
  foreach iterm [loads $root] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $iterm
    } elseif {[[$inst getMaster] isPad]} {
      lappend pads [$iterm getName]
    }
  }
  set branches {}
  foreach group [groups_of $flops $clock_branch_span] {
    set branch [buffer_loads $group $clock_branch_buffer clock_branch [centre_of $group]]
    lappend branches [$branch findITerm A]
  }
  if {[llength $branches] > 0} {
    set head [buffer_loads $branches $clock_branch_buffer clock_ungated [centre_of $branches]]
    spread_loads [output_net $head]
    lappend shared [list [output_net $head] $root]
  }
  puts "[$root getName]: [llength $flops] ungated registers, pads $pads"
  spread_loads $root
}
repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock cells whose loads see too slow an edge are strengthened: buffers take
# the next size up, and a gate, mux or pad gets a buffer of its own beside it.
proc load_slew {pins} {
  set slew 0.0
  foreach iterm $pins {
    set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  return $slew
}

set stronger [dict create {*}$clock_stronger_buffers]
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_gate $inst]} {
      set output GCLK
    } elseif {[string match $clock_mux_pattern $name]} {
      set output X
    } elseif {[is_buffer $inst] && [regexp {^(clock_|wire)} $name]} {
      set output X
    } elseif {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
      set output p2c
    } else {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins $name/$output]]} {
      continue
    }
    set pins  [loads $net]
    set limit [expr {[regexp {^clock_(trunk|branch|ungated)|^wire} $name] ? $clock_trunk_slew : $clock_node_slew}]
    foreach iterm $pins {
      if {![is_buffer [$iterm getInst]]} {
        set limit $clock_leaf_slew
      }
    }
    if {[load_slew $pins] <= $limit} {
      continue
    }
    set cell [[$inst getMaster] getName]
    if {[dict exists $stronger $cell]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $cell]]
      incr changed
    } elseif {![is_buffer $inst]} {
      set box [[$inst findITerm $output] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      buffer_loads $pins $clock_head_buffer clock_head [list [microns $x] [microns $y]]
      incr changed
    }
  }
  puts "round $round: $changed clock cells strengthened"
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The receive and transmit trees hang on one clock pad, and the sign-off takes
# the port registers of both against one mean arrival. Their roots are
# balanced more tightly, and the earlier tree gets delay cells at its root.
set sources [dict create]
foreach net $roots {
  dict lappend sources [[source_pad $net] getName] $net
}
proc port_tree {root} {
  return [expr {[llength [dict get $::sources [[source_pad $root] getName]]] > 1}]
}

# Gates that drive other gates are balanced first, then the trunks.
foreach gate $upper_gates {
  balance_trunk [output_net $gate]
}
foreach entry $shared {
  lassign $entry net root
  balance_trunk $net [expr {[port_tree $root] ? $clock_port_tolerance : $clock_branch_tolerance}]
}
foreach net $roots {
  balance_trunk $net [expr {[port_tree $net] ? $clock_port_tolerance : $clock_trunk_tolerance}]
}

estimate_parasitics -placement
align_roots $roots

# ==============================================================================
# Test clock
# ==============================================================================

# The test clock joins the muxes from the root of the core tree, over
# buffered wires, since the muxes stand at the far ends of the core.
foreach iterm $test_pins {
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $core_root
  [$iterm getInst] setDoNotTouch 1
}
repair_clock_nets
estimate_parasitics -placement

# In shift mode every register is a port register on core_clk. Each mux gets
# delay cells on its test input until the registers behind it arrive with the
# core registers, judged from the functional arrivals: the test input, the
# mux's own delay and the tree behind it.
set core_arrival [mean_arrival [tree_leaves $core_root]]
set target       [tcl::mathfunc::max $core_arrival {*}[lmap iterm $test_pins {shift_arrival $iterm}]]
foreach iterm $test_pins {
  for {set cells 0} {$cells < 12} {incr cells} {
    set missing [expr {$target - [shift_arrival $iterm]}]
    if {$missing < 0.7 * $clock_short_step} {
      break
    }
    set cell [expr {$missing > $clock_long_step ? $clock_long_delay : $clock_short_delay}]
    buffer_loads [list $iterm] $cell test_clock_delay
    estimate_parasitics -placement
  }
  puts [format "%s: test clock %.3f ns behind the mux, core registers at %.3f ns, %d delay cells" \
    [[$iterm getInst] getName] [shift_arrival $iterm] $core_arrival $cells]
}

# ==============================================================================
# Forwarded clock
# ==============================================================================

# The register that launches a port, found back through its delay chain
proc launch_register {port} {
  set net [core_net_of_port $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    set net [$input getNet]
  }
  error "$port: no register found"
}

# The forwarded clock's inverting cell joins the leaf of the transmit tree
# that clocks out_valid, so the word and out_clk share the tree up to that
# last buffer.
set valid_register [launch_register out_valid]
set word_leaf      [[$valid_register findITerm CLK] getNet]
set out_clock_cell [$clock_pin getInst]
$out_clock_cell setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $word_leaf
$out_clock_cell setDoNotTouch 1
puts "out_clk on [$word_leaf getName] beside [$valid_register getName]"

# ==============================================================================
# Constraints behind the tree
# ==============================================================================

# The port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold on the hit inputs is repaired once, on routed wires in mode shift,
# whose need covers mode func. Repaired at every stage, the delays added up
# and broke input setup in mode func.
set_false_path -hold -from [get_ports $deferred_hold_ports]

# ==============================================================================
# Timing repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
