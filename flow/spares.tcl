# ------------------------------------------------------------------------------
# spares.tcl    Spare cell groups on a grid over the core
# ------------------------------------------------------------------------------

# ==============================================================================
# Free area
# ==============================================================================

proc box_microns {box {margin 0.0}} {
  return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
               [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set core_box [box_microns [$block getCoreArea]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set site       [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Row segments by row number. The floorplan cuts the rows around the macros
# and the keep-out, so the back gaps of the macro pairs hold none.
set row_segments [dict create]
set row_orients   [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set number [expr {round(([microns [$box yMin]] - $core_y0) / $row_height)}]
  dict lappend row_segments $number [list [microns [$box xMin]] [microns [$box xMax]]]
  dict set row_orients $number [$row getOrient]
}

proc on_rows {x0 y0 x1 y1} {
  global core_y0 row_height row_segments
  set first [expr {int(floor(($y0 - $core_y0) / $row_height + 1e-6))}]
  set last  [expr {max($first, int(ceil(($y1 - $core_y0) / $row_height - 1e-6)) - 1)}]
  for {set number $first} {$number <= $last} {incr number} {
    set found 0
    if {[dict exists $row_segments $number]} {
      foreach segment [dict get $row_segments $number] {
        lassign $segment from to
        if {$from <= $x0 && $x1 <= $to} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Macros with their halo and full placement blockages (the keep-out) end the
# standard-cell area. Groups also stay out of the density-limited channel
# mouths and of the regions, which hold the output registers in front of
# their pads.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [box_microns [$inst getBBox] $macro_halo]
  }
}
set taken {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blocked [box_microns [$blockage getBBox]]
  } else {
    lappend taken [box_microns [$blockage getBBox]]
  }
}
lappend taken {*}$blocked
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [box_microns $box]
  }
}

# ==============================================================================
# Group outline
# ==============================================================================

set tie_master [[ord::get_db] findMaster $spare_tie_cell]

set group_cells {}
set input_count 0
foreach {label cell count} $spare_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${label}_$index $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr input_count
      }
    }
  }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend group_cells [list tie_$index $tie_master]
}

# Cells side by side in rows up to the group width, from the lower left corner
set layout {}
set offset_x 0.0
set offset_y 0.0
set group_width 0.0
foreach entry $group_cells {
  set width [microns [[lindex $entry 1] getWidth]]
  if {$offset_x > 0 && $offset_x + $width > $spare_group_width} {
    set offset_x 0.0
    set offset_y [expr {$offset_y + $row_height}]
  }
  lappend layout [list {*}$entry $offset_x $offset_y]
  set offset_x [expr {$offset_x + $width}]
  set group_width [expr {max($group_width, $offset_x)}]
}
set group_height [expr {$offset_y + $row_height}]
set half_x [expr {$group_width / 2.0}]
set half_y [expr {$group_height / 2.0}]

# Group centres are snapped so that the outline starts on a site and a row.
proc snap {x y} {
  global half_x half_y row_height site_width core_x0 core_y0
  return [list [expr {$core_x0 + round(($x - $half_x - $core_x0) / $site_width) * $site_width + $half_x}] \
               [expr {$core_y0 + round(($y - $half_y - $core_y0) / $row_height) * $row_height + $half_y}]]
}

# A group centre is free when its outline lies on rows and clear of every
# taken box.
proc free {x y} {
  global half_x half_y taken
  lassign [snap $x $y] x y
  if {![on_rows [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]} {
    return 0
  }
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# Offsets on the sample grid within the pitch, nearest first
set offsets {}
set reach_steps [expr {int($spare_pitch / $spare_sample)}]
for {set i -$reach_steps} {$i <= $reach_steps} {incr i} {
  for {set j -$reach_steps} {$j <= $reach_steps} {incr j} {
    set dx [expr {$i * $spare_sample}]
    set dy [expr {$j * $spare_sample}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $spare_pitch} {
      lappend offsets [list $distance $dx $dy]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

proc nearest_free {x y} {
  foreach offset $::offsets {
    lassign $offset distance dx dy
    if {[free [expr {$x + $dx}] [expr {$y + $dy}]]} {
      return [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  return {}
}

# An accepted group takes its outline, with a site row of margin around it.
proc accept {x y} {
  global half_x half_y row_height
  lassign [snap $x $y] x y
  set margin $row_height
  lappend ::centres [list $x $y]
  lappend ::taken [list [expr {$x - $half_x - $margin}] [expr {$y - $half_y - $margin}] \
                        [expr {$x + $half_x + $margin}] [expr {$y + $half_y + $margin}]]
}

proc nearest_group {x y} {
  set best Inf
  foreach centre $::centres {
    lassign $centre group_x group_y
    set best [expr {min($best, hypot($x - $group_x, $y - $group_y))}]
  }
  return $best
}

# ==============================================================================
# Grid
# ==============================================================================

# The pitch is spread evenly over the core, so the last column and row end
# half a step from its edge.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]

# A point on a macro, the keep-out, a channel mouth or a region moves to the
# nearest free place, and is dropped when that lies within half a step of
# another group.
set centres {}
set blocked_points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    if {[free $x $y]} {
      accept $x $y
    } else {
      lappend blocked_points [list $x $y]
    }
  }
}
set kept    [llength $centres]
set moved   0
set dropped 0
foreach point $blocked_points {
  set place [nearest_free {*}$point]
  if {[llength $place] == 0 || [nearest_group {*}$place] < 0.5 * min($step_x, $step_y)} {
    incr dropped
    continue
  }
  accept {*}$place
  incr moved
}

# ==============================================================================
# Coverage
# ==============================================================================

# Samples of the rows, each with its distance to the nearest group. While the
# worst one is beyond reach, a group is added between it and that group.
set samples {}
for {set x [expr {$core_x0 + $spare_sample / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
  for {set y [expr {$core_y0 + $spare_sample / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
    if {[on_rows $x $y $x $y] && ![inside $x $y $blocked]} {
      lappend samples [list $x $y [nearest_group $x $y]]
    }
  }
}

set added 0
set added_limit [llength $centres]
while {1} {
  set worst [lindex [lsort -real -decreasing -index 2 $samples] 0]
  lassign $worst sample_x sample_y distance
  if {$distance <= $spare_reach} {
    break
  }
  if {$added >= $added_limit} {
    error "spare groups cannot cover the point ($sample_x, $sample_y)"
  }
  set nearest {}
  foreach centre $centres {
    lassign $centre group_x group_y
    if {abs(hypot($sample_x - $group_x, $sample_y - $group_y) - $distance) < 1e-6} {
      set nearest $centre
      break
    }
  }
  lassign $nearest group_x group_y
  set shift [expr {min($distance / 2.0, 0.75 * $spare_reach) / $distance}]
  set place [nearest_free [expr {$sample_x + ($group_x - $sample_x) * $shift}] \
                          [expr {$sample_y + ($group_y - $sample_y) * $shift}]]
  if {[llength $place] == 0} {
    set place [nearest_free $sample_x $sample_y]
  }
  if {[llength $place] == 0} {
    error "no free place for a spare group near ($sample_x, $sample_y)"
  }
  accept {*}$place
  incr added
  lassign [lindex $centres end] new_x new_y
  set samples [lmap sample $samples {
    lassign $sample x y distance
    list $x $y [expr {min($distance, hypot($x - $new_x, $y - $new_y))}]
  }]
}
set worst_distance [lindex [lsort -real -decreasing -index 2 $samples] 0 2]

# ==============================================================================
# Cells
# ==============================================================================

# Every input is tied low, which also holds the flop in reset with its clock
# low, so it starts known in four-state simulation and is no clock sink. The
# ties fill up in cell order, so freeing one cell in an ECO leaves the others
# tied.
set spare_insts {}
set spare_nets  {}
set group 0
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
  lassign $centre x y
  set name [format "%s%02d" $spare_prefix $group]
  set origin_x [expr {$core_x0 + round(($x - $half_x - $core_x0) / $site_width) * $site_width}]
  set origin_y [expr {$core_y0 + round(($y - $half_y - $core_y0) / $row_height) * $row_height}]

  set ties {}
  foreach entry $layout {
    lassign $entry label master offset_x offset_y
    set inst [odb::dbInst_create $block $master ${name}_$label]
    set number [expr {round(($origin_y + $offset_y - $core_y0) / $row_height)}]
    $inst setOrient [dict get $row_orients $number]
    $inst setLocation [dbu [expr {$origin_x + $offset_x}]] [dbu [expr {$origin_y + $offset_y}]]
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block ${name}_low_[llength $ties]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend ties $net
      lappend spare_nets $net
    }
  }

  set tied 0
  foreach inst [lrange $spare_insts end-[expr {[llength $layout] - 1}] end] {
    if {[$inst getMaster] eq $tie_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $ties [expr {$tied / $spare_tie_fanout}]]
        incr tied
      }
    }
  }
  incr group
}

# Fixed and kept from repair and buffer removal in every later stage, so the
# groups stay where the coverage was measured and legalization moves the
# logic around them.
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
global_connect

set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spare grid: %d x %d points at %.1f x %.1f um from (%.2f, %.2f), %d kept, %d moved, %d dropped" \
  $columns $rows $step_x $step_y [expr {$core_x0 + $step_x / 2.0}] [expr {$core_y0 + $step_y / 2.0}] \
  $kept $moved $dropped]
puts [format "spare cells: %d groups (%d added for coverage) of %d cells, %d cells, %.1f um2, farthest point %.1f um from a group" \
  $group $added [llength $layout] [llength $spare_insts] $area $worst_distance]
