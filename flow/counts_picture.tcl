# ------------------------------------------------------------------------------
# counts_picture.tcl    Picture of the receive counter change
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/query.tcl
source flow/counts_eco_settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(FLOW_IN).def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================================
# Change
# ==============================================================================

# The spare cells that the stage took, and the nets that it routed anew: its
# own nets and the nets of the design that it joined. Tie nets are left out.
set used {}
set gates [open $::env(FLOW_IN).gates]
foreach line [split [string trim [read $gates]] \n] {
  lassign [split $line \t] purpose name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell of the line '$line' is not in the layout"
  }
  lappend used $inst
}
close $gates

set outputs {}
set inputs  {}
set names [open $::env(FLOW_IN).nets]
foreach name [split [string trim [read $names]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name of the change is not in the layout"
  }
  if {[string match ${counts_net_prefix}* $name]} {
    lappend outputs $name
  } elseif {![string match ${spare_prefix}*_low_* $name]} {
    lappend inputs $name
  }
}
close $names
puts "change: [llength $used] spare cells, [llength $outputs] new nets, [llength $inputs] other nets joined"

# ==============================================================================
# Bands and marks
# ==============================================================================

# Highlighted wires are one pixel wide and fade once the picture is reduced,
# so the nets are traced again as wide boxes on nets of their own, and the
# spare cells get square marks. Nothing is written back.
set band_width 8.0
set mark_layer [[ord::get_db_tech] findRoutingLayer 1]

proc band_net {name} {
  return [odb::dbSWire_create [odb::dbNet_create $::block $name] ROUTED]
}

proc add_bands {swire name} {
  set half  [dbu [expr {$::band_width / 2}]]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [[$::block findNet $name] getWire]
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

set output_bands [band_net picture_outputs]
foreach name $outputs {
  add_bands $output_bands $name
}
set input_bands [band_net picture_inputs]
foreach name $inputs {
  add_bands $input_bands $name
}
set marks [band_net picture_spares]
set half [dbu 14.0]
foreach inst $used {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $marks $mark_layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}] STRIPE
}

# ==============================================================================
# Picture
# ==============================================================================

set palette {#00ff00 #ffff00 #00ffff #ff00ff #ff0000}
set legend {
  4 "spare cells used"
  0 "new nets of the spare cells"
  1 "design nets joined"
}

proc draw {} {
  gui::set_display_controls "Nets/Power"           visible false
  gui::set_display_controls "Nets/Ground"          visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Pads/*"     visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/*"             visible false

  # The signal layers are drawn dimmed under the change.
  set top_level [[[ord::get_db_tech] findLayer [lindex $::signal_layers end]] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
      gui::set_display_controls "Layers/[$layer getName]" color   "#262626"
    }
  }

  gui::highlight_net picture_outputs 0
  gui::highlight_net picture_inputs  1
  gui::highlight_net picture_spares  4

  set resolution $::env(FLOW_RESOLUTION)
  set margin     40.0
  set row        [expr {28 * $resolution}]
  set core       [$::block getCoreArea]
  set left       [expr {[microns [$core xMin]] - $margin}]
  set right      [expr {[microns [$core xMax]] + $margin}]
  set bottom     [expr {[microns [$core yMin]] - $margin - 2.5 * $row}]
  set top        [expr {[microns [$core yMax]] + $margin}]
  set entry      0
  foreach {group text} $::legend {
    set x [expr {$left + $row + ($entry / 2) * ($right - $left) * 0.5}]
    set y [expr {$bottom + (2 - $entry % 2) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $::palette $group] \
      -size 20 $text
    incr entry
  }

  save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(FLOW_OUT)
}

gui::show draw false
