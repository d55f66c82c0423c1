# ------------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair
# ------------------------------------------------------------------------------

source flow/open.tcl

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

# Buffers of a root tree and the pins that it ends on. The tree builder's
# buffers are named clkbuf, those of the wire repair wire.
proc trunk_of {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [regexp {^(clkbuf|clock_trunk|wire)} [$inst getName]]} {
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

# Delay cells behind each sink of a trunk until the registers behind every
# sink arrive together, long cells first
proc balance_trunk {net} {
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
    set missing [expr {$target - $arrival}]
    if {$missing < 0.7 * $::clock_short_step} {
      continue
    }
    buffer_loads [loads [output_net $inst]] $::clock_delay_driver clock_delay
    set missing [expr {$missing - $::clock_short_step}]
    while {$missing > $::clock_long_step} {
      buffer_loads [loads [output_net $inst]] $::clock_long_delay clock_delay
      set missing [expr {$missing - $::clock_long_step}]
      incr cells
    }
    while {$missing > 0.7 * $::clock_short_step} {
      buffer_loads [loads [output_net $inst]] $::clock_short_delay clock_delay
      set missing [expr {$missing - $::clock_short_step}]
      incr cells
    }
    incr cells
  }

  # Trim with short cells against the estimated wires
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap inst $heads {mean_arrival [tree_leaves [output_net $inst]]}]
    set target [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach inst $heads arrival $arrivals {
      if {$target - $arrival > 0.7 * $::clock_short_step} {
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
# Trees
# ==============================================================================

# The test inputs of the clock muxes are taken off core_clk while the trees
# are built. The tree builder ignores case analysis, and would otherwise build
# one core tree over every register of the chip, balanced to the slowest way
# through a mux.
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

# IHP's cells allow a fanout of 8, clocks included, so no cluster is larger.
set_cts_config \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers     $clock_buffer_distance

set_max_fanout $clock_cluster_size [current_design]

# The builder balances every tree down to the registers. Its trees behind the
# clock gates are kept, while its root trees, which pad each short branch to
# the deepest one and run in every cycle, are replaced below.
clock_tree_synthesis \
  -max_slew     $clock_max_slew \
  -max_skew     $clock_max_skew \
  -apply_ndr    none \
  -no_gate_clones \
  -no_tree_balance

# ==============================================================================
# Always-on trunks
# ==============================================================================

# The core root and the output of each clock mux head the always-on trees.
set roots [list $core_root]
foreach inst [$block getInsts] {
  if {[string match $clock_mux_pattern [$inst getName]]} {
    lappend roots [[$inst findITerm X] getNet]
  }
}

# Each root tree is taken apart, so that gates and registers hang on the root.
# Ungated registers then share one delay per tree behind a buffer of their
# own, and reach it in groups by place. Pads on a root stay where they are.
set shared {}
foreach root $roots {
  lassign [trunk_of $root] sinks buffers
  foreach iterm $sinks {
    set inst  [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root
    $inst setDoNotTouch $touch
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set flops {}
  foreach iterm [loads $root] {
    if {[is_flop [$iterm getInst]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] > 0} {
    set head [buffer_loads $flops $clock_branch_buffer clock_ungated [centre_of $flops]]
    set branch [output_net $head]
    foreach group [groups_of [loads $branch] $clock_branch_span] {
      buffer_loads $group $clock_branch_buffer clock_branch [centre_of $group]
    }
    spread_loads $branch
    lappend shared $branch
  }
  set pads {}
  foreach iterm [loads $root] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend pads [$iterm getName]
    }
  }
  puts "[$root getName]: [llength $buffers] tree buffers taken out, [llength $flops] ungated registers, pads $pads"
  spread_loads $root
}
repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net [concat $shared $roots] {
  balance_trunk $net
}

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

# ==============================================================================
# Timing repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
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
