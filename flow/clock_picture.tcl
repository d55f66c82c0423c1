# ------------------------------------------------------------------------------
# clock_picture.tcl    Picture of the clock trees of the routed chip
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/query.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(FLOW_IN).def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================================
# Tree cells
# ==============================================================================

proc is_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

proc is_mux {inst} {
  return [string match $::clock_mux_pattern [$inst getName]]
}

# Buffers and delay cells that the tree script, the wire repair and the test
# clock balance put on clock nets
proc is_tree_buffer {inst} {
  return [regexp {^(clock_|wire|test_clock_delay)} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}

# ==============================================================================
# Roots and test clock paths
# ==============================================================================

set core_root [core_net_of_port core_clk]
set roots     [list $core_root]
set muxes     {}
foreach inst [$block getInsts] {
  if {[is_mux $inst]} {
    lappend muxes $inst
    lappend roots [output_net $inst]
  }
}

# Each data input of a mux is followed back over tree buffers to its source.
# A path that starts on the core root carries the test clock, and any other
# source is a clock pad whose trunk feeds the mux.
array set class {}
foreach mux $muxes {
  foreach pin {A0 A1} {
    set net  [[$mux findITerm $pin] getNet]
    set path {}
    while {[set driver [driver_of $net]] ne "NULL" && [is_tree_buffer $driver]} {
      lappend path $net
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $core_root} {
      foreach step $path {
        set class([$step getName]) test
      }
    } elseif {$net ni $roots} {
      lappend roots $net
    }
  }
}

# ==============================================================================
# Trunks and gated trees
# ==============================================================================

# Nets are walked from the roots. Every net behind a clock gate belongs to the
# gated trees, the rest to the always-on trunks.
set gates  {}
set delays {}
set queue  [lmap root $roots {list $root trunk}]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net side
  set name [$net getName]
  if {[info exists visited($name)]} {
    continue
  }
  set visited($name) 1
  if {![info exists class($name)]} {
    set class($name) $side
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
      lappend queue [list [output_net $inst] gated]
    } elseif {[is_tree_buffer $inst] && ![is_mux $inst]} {
      if {[regexp {^(clock_delay|test_clock_delay)} [$inst getName]]} {
        lappend delays $inst
      }
      lappend queue [list [output_net $inst] $side]
    }
  }
}

array set count {trunk 0 gated 0 test 0}
foreach name [array names class] {
  incr count($class($name))
}
puts "clock nets: $count(trunk) trunk, $count(gated) gated, $count(test) test clock"
puts "cells: [llength $gates] gates, [llength $delays] delay cells, [llength $muxes] muxes"

# A clock cell that no root reaches would be left out of every tree, so the
# picture stops there.
foreach inst [$block getInsts] {
  if {[is_gate $inst] || [is_mux $inst] || [is_tree_buffer $inst]} {
    set net [output_net $inst]
    if {$net eq "NULL" || ![info exists class([$net getName])]} {
      error "clock cell [$inst getName] is not reached from a clock root"
    }
  }
}

# ==============================================================================
# Bands and marks
# ==============================================================================

# A highlighted wire is one pixel wide at any scale and fades once the picture
# is reduced. The trunks are therefore traced again as wide boxes on a net of
# their own, and the gates, muxes and delay cells get square marks the same
# way. These nets live only in memory, since the database is not written.
set band_width 12.0
set mark_layer [[ord::get_db_tech] findRoutingLayer 1]

proc band_net {name} {
  return [odb::dbSWire_create [odb::dbNet_create $::block $name] ROUTED]
}

proc add_bands {swire net} {
  set half  [dbu [expr {$::band_width / 2}]]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        odb::dbSBox_create $swire [$box getTechLayer] \
          [expr {[$box xMin] - $half}] [expr {[$box yMin] - $half}] \
          [expr {[$box xMax] + $half}] [expr {[$box yMax] + $half}] STRIPE
      }
    }
  }
}

proc add_marks {swire insts side} {
  set half [dbu [expr {$side / 2}]]
  foreach inst $insts {
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $swire $::mark_layer \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
  }
}

set trunk_bands [band_net picture_trunk]
set test_bands  [band_net picture_test]
foreach name [array names class] {
  switch $class($name) {
    trunk {add_bands $trunk_bands [$block findNet $name]}
    test  {add_bands $test_bands  [$block findNet $name]}
  }
}
add_marks [band_net picture_gates]  $gates  24.0
add_marks [band_net picture_muxes]  $muxes  32.0
add_marks [band_net picture_delays] $delays 14.0

# ==============================================================================
# Picture
# ==============================================================================

# Highlight groups are painted in order, in colours fixed by the viewer, so
# the gated trees take the first group and lie under everything else.
set palette {#00ff00 #ffff00 #00ffff #ff00ff #ff0000}
set groups  {gated 0 trunk 1 test 2}
set legend  {
  1 "always-on trunks, clock muxes"
  0 "trees behind the gates"
  4 "clock gates"
  2 "test clock"
  3 "balancing delay cells"
}

proc draw {} {
  gui::set_display_controls "Nets/Power"           visible false
  gui::set_display_controls "Nets/Ground"          visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Pads/*"     visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/*"             visible false

  # Only the signal layers are drawn, dimmed. The upper layers hold the grid
  # and the bond pads, which would show through the legend.
  set top_level [[[ord::get_db_tech] findLayer [lindex $::signal_layers end]] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
      gui::set_display_controls "Layers/[$layer getName]" color   "#1c1c1c"
    }
  }

  foreach name [array names ::class] {
    gui::highlight_net $name [dict get $::groups $::class($name)]
  }
  gui::highlight_net picture_trunk  1
  gui::highlight_net picture_test   2
  gui::highlight_net picture_delays 3
  gui::highlight_net picture_gates  4
  gui::highlight_net picture_muxes  1

  # The core up to the pad edges, with the legend in two columns between the
  # core and the bond pads. Label sizes are in pixels, so the rows follow the
  # resolution.
  set resolution $::env(FLOW_RESOLUTION)
  set margin     40.0
  set row        [expr {28 * $resolution}]
  set core       [$::block getCoreArea]
  set left       [expr {[microns [$core xMin]] - $margin}]
  set right      [expr {[microns [$core xMax]] + $margin}]
  set bottom     [expr {[microns [$core yMin]] - $margin - 3.5 * $row}]
  set top        [expr {[microns [$core yMax]] + $margin}]
  set entry      0
  foreach {group text} $::legend {
    set x [expr {$left + $row + ($entry / 3) * ($right - $left) * 0.55}]
    set y [expr {$bottom + (3 - $entry % 3) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $::palette $group] \
      -size 20 $text
    incr entry
  }

  save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(FLOW_OUT)
}

gui::show draw false
