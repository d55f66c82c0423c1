# ------------------------------------------------------------------------------
# eco.tcl    Metal-only change on the spare cells
# ------------------------------------------------------------------------------

source flow/open.tcl
source flow/eco_settings.tcl

# The start is the routed layout of release 1.1 and nothing else: a database
# whose DEF differs from the recorded one is refused.
set start_def $::env(FLOW_IN).def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $eco_base_sha256} {
  error "start layout $start_def has SHA-256 $start_sum, not $eco_base_sha256"
}
puts "start layout $start_def SHA-256 $start_sum"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Change list
# ==============================================================================

set rows {}
set table [open $eco_table]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 7} {
    error "$eco_table: seven fields expected in '$line'"
  }
  lappend rows $line
}
close $table
puts "change list: [llength $rows] rows"

proc spare {group cell} {
  set name [format "%s%02d_%s" $::spare_prefix $group $cell]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell $name is not in the layout"
  }
  return $inst
}

proc spare_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A load names its macro by the part of the instance name after u_bank_array.
proc macro_pin {load} {
  lassign [split $load /] key pin
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first ".$key." $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "load $load matches [llength $found] macros"
  }
  return [spare_pin [lindex $found 0] $pin]
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] valid px py
  if {!$valid} {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# ==============================================================================
# Queries
# ==============================================================================

proc tree_cell {name} {
  foreach pattern $::eco_tree_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Leaves of the scan_en tree: nets behind the pad through buffers, inverters
# and delay cells that reach a test enable pin, with room for one more load.
set tree_nets {}
set pending [list [core_net_of_port scan_en]]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    }
    if {[tree_cell [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$enables > 0 && $loads < $eco_tap_fanout} {
    lappend tree_nets $net
  }
}
puts "scan_en tree: [dict size $seen] nets, [llength $tree_nets] leaves with room"

proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach net $::tree_nets {
    foreach iterm [$net getITerms] {
      set d [distance $iterm $x $y]
      if {$d < $best_distance || ($d == $best_distance && [$net getName] < [$best getName])} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no scan_en leaf with room for [$inst getName]"
  }
  return $best
}

# Every query is answered on the start layout, before the first change.
set plan {}
set used [dict create]
foreach row $rows {
  lassign $row gate group kind cells scan_en expected loads
  set insts {}
  foreach cell [split $cells ,] {
    set inst [spare $group $cell]
    if {[dict exists $used [$inst getName]]} {
      error "$gate: [$inst getName] is used twice"
    }
    dict set used [$inst getName] $gate
    lappend insts $inst
  }
  switch -- $kind {
    buffer {
      if {$scan_en ne "tree" || $loads ne "-"} {
        error "$gate: a buffer takes the tree and has no loads"
      }
      set source [nearest_leaf [lindex $insts 0]]
      if {[$source getName] ne $expected} {
        error "$gate: the nearest scan_en leaf is [$source getName], not $expected"
      }
      lappend plan [list $gate $kind $insts $source {} {}]
    }
    mux -
    inv_nor {
      set enable_net ""
      set load_pins {}
      foreach load [split $loads ,] {
        set iterm [macro_pin $load]
        if {$enable_net eq ""} {
          set enable_net [$iterm getNet]
        } elseif {[$iterm getNet] ne $enable_net} {
          error "$gate: $load is not on the net of the other loads"
        }
        lappend load_pins $iterm
      }
      if {[$enable_net getName] ne $expected} {
        error "$gate: the macro pins are on [$enable_net getName], not $expected"
      }
      # No macro enable may stay on the ungated net.
      foreach iterm [$enable_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [lsearch -exact $load_pins $iterm] < 0} {
          error "$gate: [$iterm getName] is on [$enable_net getName] but not in the loads"
        }
      }
      lappend plan [list $gate $kind $insts $enable_net $load_pins [spare $group $scan_en]]
    }
    default {
      error "$gate: unknown kind $kind"
    }
  }
}

# ==============================================================================
# Connections
# ==============================================================================

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A spare input leaves its tie net, which keeps its other spare inputs.
proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc drive {iterm} {
  set inst [$iterm getInst]
  set name "eco_[$inst getName]"
  set net [new_net $name]
  $iterm connect $net
  return $net
}

# Spares and their tie nets are kept from repair, and so from these edits
# until they are released.
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 0
}

global_route -start_incremental

set gates [open $::env(FLOW_OUT).gates w]
foreach step $plan {
  lassign $step gate kind insts source load_pins scan_buffer
  switch -- $kind {
    buffer {
      set buffer [lindex $insts 0]
      join_pin [spare_pin $buffer A] $source
      drive [spare_pin $buffer X]
      puts "$gate: [$buffer getName] from [$source getName]"
    }
    mux {
      set mux [lindex $insts 0]
      join_pin [spare_pin $mux A0] $source
      join_pin [spare_pin $mux S] [[spare_pin $scan_buffer X] getNet]
      set output [drive [spare_pin $mux X]]
    }
    inv_nor {
      lassign $insts inverter nor
      join_pin [spare_pin $inverter A] $source
      join_pin [spare_pin $nor A] [drive [spare_pin $inverter Y]]
      join_pin [spare_pin $nor B] [[spare_pin $scan_buffer X] getNet]
      set output [drive [spare_pin $nor Y]]
    }
  }
  foreach iterm $load_pins {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  if {$kind ne "buffer"} {
    puts "$gate: [join [lmap inst $insts {$inst getName}] ,] gate [$source getName] into [$output getName] for [llength $load_pins] macro pins"
  } else {
    set output [[spare_pin $buffer X] getNet]
  }
  set pins [lmap iterm $load_pins {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  puts $gates [join [list $gate $kind [$source getName] [$output getName] [expr {[llength $pins] ? [join $pins ,] : "-"}]] \t]
}
close $gates

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match ${spare_prefix}*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare cells used: [dict size $used]"
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt

write_def $::env(FLOW_OUT)_edit.def
set names [open $::env(FLOW_OUT).nets w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

# ==============================================================================
# Held wires
# ==============================================================================

# The router moves the wires of neighbouring nets to make way, even under
# dont_touch. In this session every other routed net therefore becomes a
# special net whose shapes it cannot move. Only the changed nets' wiring is
# taken from here into the layout.
# Wires on the lower layers over a used spare would shut in its pins, so
# those nets stay free to make way.
set spare_boxes {}
foreach name [dict keys $used] {
  set box [[$block findInst $name] getBBox]
  lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc over_spare {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $::eco_pin_layers} {
      continue
    }
    foreach box $::spare_boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        return 1
      }
    }
  }
  return 0
}

set held_nets {}
set freed {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[over_spare $wire]} {
    lappend freed [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "[$net getName] has a via that is not in the technology"
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set box [odb::dbSBox_create $special $via $x $y NONE]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        error "[$net getName]: [$via getName] at $x $y is not where the wire had it"
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "held nets: [llength $held_nets]"
puts "nets free over the used spares: [llength $freed] ([join $freed { }])"

# ==============================================================================
# Detailed route
# ==============================================================================

# No cell may be added, so antennas are cured by metal alone.
source $::env(ECO_TOOL_HOOKS)
route_metal_only $::env(FLOW_OUT).drc.rpt $route_iterations $route_time_limit

# The held wires are dropped again before the DEF is written, since the
# writer takes a special wire only as a path, and they are not taken from it.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(FLOW_OUT)_routed.def
