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

clock_tree_synthesis \
  -max_slew     $clock_max_slew \
  -max_skew     $clock_max_skew \
  -apply_ndr    none \
  -no_gate_clones \
  -no_tree_balance

# The test clock joins the muxes from the root of the core tree, over
# buffered wires, since the muxes stand at the far ends of the core.
foreach iterm $test_pins {
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $core_root
  [$iterm getInst] setDoNotTouch 1
}
repair_clock_nets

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
