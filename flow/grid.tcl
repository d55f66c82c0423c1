# ------------------------------------------------------------------------------
# grid.tcl    Power grid of the core and the macros
# ------------------------------------------------------------------------------

source flow/open.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
  -layers       {TopMetal1 TopMetal2} \
  -widths       $ring_width \
  -spacings     $ring_spacing \
  -core_offsets $ring_core_offset

add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ==============================================================================
# Macro grid
# ==============================================================================

# Metal5 stripes cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of each bank.
define_pdn_grid -name macro_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells [list $coef_cell $param_cell]

add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_stripe_width \
  -pitch $macro_stripe_pitch -offset $macro_stripe_offset

add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Supply pads
# ==============================================================================

# The ring is joined to the VDD and VSS pads only. Each pad gets one connector
# from its own supply band to its net's ring line, on the top layer that crosses
# no line of the other net. The ring's own corner via, sized to the ring width,
# joins TopMetal1 and TopMetal2 where needed.
#
# A connector on TopMetal2 ends inside the pad's TopMetal2 pin, because the
# pad's obstruction covers the rest of that layer. Connectors also keep the ring
# spacing from the strap vias and straps of their own net, or their cuts fall
# beside those of a strap crossing.

proc shape_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_shapes {inst pin} {
  set shapes {}
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return $shapes
  }
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [shape_rect $rect]]
    }
  }
  return $shapes
}

proc net_shapes {net {with_ring 1}} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!$with_ring && ![$box isVia] && [$box getWireShapeType] eq "RING"} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] [shape_rect $box]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [shape_rect $box]]
      }
    }
  }
  return $shapes
}

proc ring_line {net side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set vertical [expr {[$box getDX] < [$box getDY]}]
      set rect [shape_rect $box]
      switch $side {
        west  { set keep [expr {$vertical && ($best eq "" || [lindex $rect 0] < [lindex $best 1 0])}] }
        east  { set keep [expr {$vertical && ($best eq "" || [lindex $rect 2] > [lindex $best 1 2])}] }
        south { set keep [expr {!$vertical && ($best eq "" || [lindex $rect 1] < [lindex $best 1 1])}] }
        north { set keep [expr {!$vertical && ($best eq "" || [lindex $rect 3] > [lindex $best 1 3])}] }
      }
      if {$keep} {
        set best [list [[$box getTechLayer] getName] $rect]
      }
    }
  }
  return $best
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc connect_supply_pad {inst net other pin ring_via width gap} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  if {[$box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set across [expr {$side in {west east} ? 0 : 1}]

  set band {}
  set pad_top_rect {}
  foreach shape [pin_shapes $inst $pin] {
    lassign $shape layer rect
    lassign $rect x0 y0 x1 y1
    set area [expr {($x1 - $x0) / double($::dbu) * ($y1 - $y0) / double($::dbu)}]
    if {$layer eq "TopMetal1" && $area > 1000} {
      set band $rect
    }
    if {$layer eq "TopMetal2" && $area > 500} {
      set pad_top_rect $rect
    }
  }
  if {$band eq ""} {
    error "pad [$inst getName] has no supply band"
  }

  lassign [ring_line $net $side]   ring_layer own_line
  lassign [ring_line $other $side] -          other_line
  set outward [expr {$side in {west south} ? -1 : 1}]
  set crossing [expr {$outward * ([lindex $own_line $across] - [lindex $other_line $across]) > 0 ? 0 : 1}]
  if {$crossing} {
    set layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  } else {
    set layer TopMetal2
  }

  # Connector span across the ring, from the landing shape to the far edge of the line
  set landing $band
  if {$layer eq "TopMetal2" && $pad_top_rect ne ""} {
    set landing $pad_top_rect
  }
  if {$outward < 0} {
    set low  [lindex $landing $across]
    set high [lindex $own_line [expr {$across + 2}]]
  } else {
    set low  [lindex $own_line $across]
    set high [lindex $landing [expr {$across + 2}]]
  }

  set blocked {}
  foreach shape [concat [net_shapes $other] [pin_shapes $inst vss] [pin_shapes $inst vdd] \
                        [pin_shapes $inst iovdd] [pin_shapes $inst iovss]] {
    if {[lindex $shape 0] eq $layer} {
      lappend blocked [lindex $shape 1]
    }
  }
  foreach shape [pin_shapes $inst $pin] {
    set blocked [lsearch -all -inline -not -exact $blocked [lindex $shape 1]]
  }
  foreach shape [net_shapes $net 0] {
    if {[lindex $shape 0] eq $layer} {
      lappend blocked [lindex $shape 1]
    }
  }

  set along_low  [lindex $landing [expr {1 - $across}]]
  set along_high [lindex $landing [expr {3 - $across}]]
  set center [expr {($along_low + $along_high) / 2}]
  set half   [expr {$width / 2}]
  set placed ""
  for {set step 0} {$step < ($along_high - $along_low) / 2 - $half} {incr step [dbu 1]} {
    foreach position [list [expr {$center + $step}] [expr {$center - $step}]] {
      if {$across == 0} {
        set rect [list $low [expr {$position - $half}] $high [expr {$position + $half}]]
      } else {
        set rect [list [expr {$position - $half}] $low [expr {$position + $half}] $high]
      }
      set free 1
      foreach other_rect $blocked {
        if {[overlaps $rect $other_rect $gap]} {
          set free 0
          break
        }
      }
      if {$free} {
        set placed $position
        break
      }
    }
    if {$placed ne ""} {
      break
    }
  }
  if {$placed eq ""} {
    error "no room for the connector of pad [$inst getName]"
  }

  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$rect STRIPE
  set line_middle [expr {([lindex $own_line $across] + [lindex $own_line [expr {$across + 2}]]) / 2}]
  set band_middle [expr {([lindex $band $across] + [lindex $band [expr {$across + 2}]]) / 2}]
  set via_points {}
  if {$ring_layer ne $layer} {
    lappend via_points $line_middle
  }
  if {$layer eq "TopMetal2" && $pad_top_rect eq ""} {
    lappend via_points $band_middle
  }
  foreach point $via_points {
    if {$across == 0} {
      odb::dbSBox_create $swire $ring_via $point $placed STRIPE
    } else {
      odb::dbSBox_create $swire $ring_via $placed $point STRIPE
    }
  }
  return "[$inst getName] $side $layer vias [llength $via_points]"
}

set ring_via ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getWireShapeType] eq "RING"} {
      set ring_via [$box getBlockVia]
    }
  }
}

foreach {net other pin} {VDD VSS vdd VSS VDD vss} {
  foreach name [instances_of $supply_pad_cells($net)] {
    puts [connect_supply_pad [$block findInst $name] [$block findNet $net] [$block findNet $other] \
      $pin $ring_via [dbu $ring_width] [dbu $ring_spacing]]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
