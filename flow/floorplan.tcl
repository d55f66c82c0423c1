# ------------------------------------------------------------------------------
# floorplan.tcl    Outline, pad ring, keep-out and macro column
# ------------------------------------------------------------------------------

source flow/open.tcl

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ==============================================================================
# Core and die size
# ==============================================================================

# Flops are counted at the size of the scan flop that replaces them.
set scan_area  [master_area [[ord::get_db] findMaster $scan_flop_cell]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match $plain_flop_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set keepout_area [expr {$keepout_side * $keepout_side}]
set core_side    [expr {sqrt(($cell_area + $macro_area) / $target_utilization + $keepout_area)}]
set core_width   [snap_up $core_side $site_width]
set core_height  [snap_up $core_side $row_height]

# From RTL freeze on, the outline is fixed, and the netlist's sizing above is
# only reported beside it.
if {[info exists frozen_core_width]} {
  puts [format "sizing at %.0f%% gives core %.2f x %.2f um, frozen core %.2f x %.2f um" \
    [expr {100.0 * $target_utilization}] $core_width $core_height $frozen_core_width $frozen_core_height]
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}
set core_offset  [expr {$pad_row_offset + $pad_depth + $core_to_pad}]
set core_x0      [snap_up $core_offset $site_width]
set core_y0      [snap_up $core_offset $row_height]

# The die also has to hold the longest side of the pad ring.
set longest_side 0
foreach side {west south east north} {
  set count 0
  foreach token $pad_map($side) {
    if {[regexp {\[(\d+):(\d+)\]$} $token -> msb lsb]} {
      incr count [expr {abs($msb - $lsb) + 1}]
    } else {
      incr count
    }
  }
  set longest_side [expr {max($longest_side, $count)}]
}
set ring_side [expr {($longest_side + 1) * $pad_width + 2 * ($pad_depth + $pad_row_offset)}]
set die_side  [expr {max(ceil(max($core_x0 + $core_width, $core_y0 + $core_height) + $core_offset), ceil($ring_side))}]
if {[info exists frozen_die_side]} {
  if {$frozen_die_side < $die_side} {
    error "frozen die side $frozen_die_side um is smaller than the $die_side um the core and pads need"
  }
  set die_side $frozen_die_side
}

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
  -site      $core_site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch [lindex $track_pitch 0] -y_pitch [lindex $track_pitch 1] -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal [join $signal_layers -]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ==============================================================================
# Pad ring
# ==============================================================================

# Supply pads of one kind are interchangeable; a pad whose name gives the side
# is taken there first.
foreach kind [array names supply_pad_cells] {
  set free_pads($kind) [instances_of $supply_pad_cells($kind)]
}

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_cornerSite \
  -offset          $pad_row_offset

# The netlist's bond pads are taken off their nets while the ring is placed.
# Connected, they change the order in which the pad placer sets the pads
# along a side.
array set bond_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bondpad_cell} {
    set pin [$inst findITerm pad]
    set bond_net([$inst getName]) [$pin getNet]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
}

set all_pads {}
foreach side {west south east north} {
  set pads {}
  foreach token $pad_map($side) {
    if {[info exists free_pads($token)]} {
      if {[llength $free_pads($token)] == 0} {
        error "no $token pad left for the $side side"
      }
      set index [lsearch -glob $free_pads($token) *$side*]
      set index [expr {$index < 0 ? 0 : $index}]
      lappend pads [lindex $free_pads($token) $index]
      set free_pads($token) [lreplace $free_pads($token) $index $index]
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> port msb lsb]} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend pads [[pad_of_port "$port\[$bit\]"] getName]
      }
    } else {
      lappend pads [[pad_of_port $token] getName]
    }
  }

  # The rows run south to north and west to east.
  if {$side in {west east}} {
    set pads [lreverse $pads]
  }
  place_pads -row IO_[string toupper $side] {*}$pads
  lappend all_pads {*}$pads
}

foreach kind [array names free_pads] {
  if {[llength $free_pads($kind)] > 0} {
    error "$kind pads left over: $free_pads($kind)"
  }
}

place_corners $corner_cell
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side {*}$io_filler_cells
}
connect_by_abutment
place_bondpad -bond $bondpad_cell -offset $bondpad_offset $all_pads

# Bond pads of the netlist
# The RTL holds one bond pad for each pad (u_bond_NAME over u_pad_NAME). The
# pad placer draws its own, so each netlist bond pad takes over the place and
# the supply of the one drawn for its pad, which is then removed.
set moved 0
foreach bond [$block getInsts] {
  if {![regexp {^IO_BOND_u_pad_(.+)$} [$bond getName] -> name]} {
    continue
  }
  set own [$block findInst u_bond_$name]
  if {$own eq "NULL" || [[$own getMaster] getName] ne $bondpad_cell} {
    error "no bond pad u_bond_$name in the netlist for [$bond getName]"
  }
  $own setOrient [$bond getOrient]
  $own setLocation {*}[$bond getLocation]
  $own setPlacementStatus FIRM
  set drawn_net [[$bond findITerm pad] getNet]
  set own_net $bond_net(u_bond_$name)
  if {$drawn_net eq "NULL" || ($own_net ne "NULL" && $own_net ne $drawn_net)} {
    error "u_bond_$name belongs on [$own_net getName], its pad is on [$drawn_net getName]"
  }
  [$own findITerm pad] connect $drawn_net
  odb::dbInst_destroy $bond
  incr moved
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bondpad_cell && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "bond pad [$inst getName] has no pad"
  }
}
puts "bond pads of the netlist placed: $moved"
remove_io_rows

# Ports on Metal5
# The bond pad's pin reaches from Metal2 to TopMetal2, and signals are held to
# Metal5 and below, so each signal port takes its shape on Metal5.
set port_layer [$tech findLayer $port_layer_name]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $port_layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

# ==============================================================================
# Keep-out
# ==============================================================================

# The keep-out takes whole rows, so it may come out a row taller than its side.
set keep_x0 $core_x0
set keep_x1 [expr {$core_x0 + [snap_up $keepout_side $site_width]}]
set keep_y1 $core_y1
set keep_y0 [expr {$core_y1 - [snap_up $keepout_side $row_height]}]
set keepout [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
create_blockage -region $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]
  }
}

# Rows are shortened to start east of the keep-out, so no rail runs inside it.
# The row just below it is shortened too, because the grid drops the part of
# its top rail that touches the keep-out's obstructions and leaves the cells
# there without VSS.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu $keep_y0] || [$box xMin] >= [dbu $keep_x1]} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  set orient    [$row getOrient]
  set step      [$row_site getWidth]
  set skipped   [expr {int(ceil(([dbu $keep_x1] - [$box xMin]) / double($step)))}]
  set sites     [expr {[$row getSiteCount] - $skipped}]
  set origin_x  [expr {[$box xMin] + $skipped * $step}]
  set origin_y  [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $step
}

# ==============================================================================
# Macro column
# ==============================================================================

# Banks sort by name, so the two banks of one channel come one after the other.
set coef_banks  [instances_of $coef_cell]
set param_banks [instances_of $param_cell]
if {[llength $coef_banks] != 4 || [llength $param_banks] != 4} {
  error "expected four banks of each kind, found [llength $coef_banks] and [llength $param_banks]"
}

set coef_master  [[ord::get_db] findMaster $coef_cell]
set param_master [[ord::get_db] findMaster $param_cell]
set coef_width   [microns [$coef_master getWidth]]
set coef_height  [microns [$coef_master getHeight]]
set param_width  [microns [$param_master getWidth]]
set param_height [microns [$param_master getHeight]]

proc place_bank {name x y orient} {
  set x [expr {$::core_x0 + [snap_up $x $::site_width]}]
  set y [expr {$::core_y0 + [snap_up $y $::row_height]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

# MX banks face their pins north and R0 banks south, so each pair shares one channel.
set coef_x        [expr {$column_x + ($column_width - $coef_width) / 2}]
set param_west_x  $column_x
set param_east_x  [expr {$column_x + $column_width - $param_width}]

# Each channel is kept as {x0 y0 x1 y1} in core coordinates.
set channels {}

set y $column_y
place_bank [lindex $coef_banks 0] $coef_x $y MX
set channel_y0 [expr {$y + $coef_height}]
set y [snap_up [expr {$y + $coef_height + $channel_height}] $row_height]
lappend channels [list $coef_x $channel_y0 [expr {$coef_x + $coef_width}] $y]
place_bank [lindex $coef_banks 1] $coef_x $y R0
set y [snap_up [expr {$y + $coef_height + $back_gap}] $row_height]
place_bank [lindex $coef_banks 2] $coef_x $y MX
set channel_y0 [expr {$y + $coef_height}]
set y [snap_up [expr {$y + $coef_height + $channel_height}] $row_height]
lappend channels [list $coef_x $channel_y0 [expr {$coef_x + $coef_width}] $y]
place_bank [lindex $coef_banks 3] $coef_x $y R0
set y [snap_up [expr {$y + $coef_height + $back_gap}] $row_height]
place_bank [lindex $param_banks 0] $param_west_x $y MX
place_bank [lindex $param_banks 1] $param_east_x $y MX
set channel_y0 [expr {$y + $param_height}]
set y [snap_up [expr {$y + $param_height + $channel_height}] $row_height]
lappend channels [list $param_west_x $channel_y0 [expr {$param_east_x + $param_width}] $y]
place_bank [lindex $param_banks 2] $param_west_x $y R0
place_bank [lindex $param_banks 3] $param_east_x $y R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# ==============================================================================
# Channel mouths
# ==============================================================================

# Timing-driven placement pulls lane logic into the east end of each channel,
# where the channel's read and write buses leave, and global routing then
# overflows there. A density limit over that end and the mouth in front of it
# leaves the capture logic its place and the buses their tracks.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set mouth [list [expr {$core_x0 + $x1 - $mouth_length}] [expr {$core_y0 + $y0}] \
                  [expr {$core_x0 + $x1 + $mouth_overhang}] [expr {$core_y0 + $y1}]]
  create_blockage -region $mouth -max_density $mouth_density
  puts [format "channel mouth %.1f %.1f %.1f %.1f at %d%%" {*}$mouth $mouth_density]
}

# ==============================================================================
# Report and save
# ==============================================================================

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set free_area [expr {$core_width * $core_height - $keepout_area}]
puts [format "utilization %.1f%% of the core without the keep-out, rows %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $free_area}] $row_area]

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
