# ------------------------------------------------------------------------------
# counts_eco.tcl    Receive counter change on the spare cells
# ------------------------------------------------------------------------------

source flow/open.tcl
source flow/counts_eco_settings.tcl

# The start is the routed layout of release 1.4 and nothing else.
set start_def $::env(FLOW_IN).def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $counts_base_sha256} {
  error "start layout $start_def has SHA-256 $start_sum, not $counts_base_sha256"
}
puts "start layout $start_def SHA-256 $start_sum"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Queries
# ==============================================================================

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc inst_named {name} {
  if {![dict exists $::instances $name]} {
    error "$name is not in the layout"
  }
  return [dict get $::instances $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc middle_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# A net of a clock tree: one whose driver carries a clock, or that reaches a
# clock pin. A spare group's tie net reaches its flop's clock pin but is no
# clock.
proc clock_net {net} {
  if {[string match ${::spare_prefix}*_low_* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] > 0 && [get_property $pin clocks] ne ""} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of clock wire on the pin layers. The clock nets keep their wires, so
# a spare cell with one of them over a signal pin may have no way into it.
set clock_boxes {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || ![clock_net $net]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $eco_pin_layers} {
      lappend clock_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc under_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    foreach clock_box $::clock_boxes {
      lassign $clock_box x0 y0 x1 y1
      if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# ==============================================================================
# Spare cells
# ==============================================================================

# Groups by number, each with its centre and its cells by kind. The tie
# cells of a group are not spares.
set spare_kinds [lmap {label cell count} $spare_cells {set label}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(\[a-z\]+)_(\\d+)\$" [$inst getName] -> group kind index] ||
      $kind ni $spare_kinds} {
    continue
  }
  dict lappend groups [scan $group %d] $kind $inst
}
set group_centres [dict create]
dict for {group cells} $groups {
  set points {}
  foreach {kind inst} $cells {
    lappend points [centre $inst]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set group_centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
puts "spare groups: [dict size $groups]"

# Taken cells: those that the earlier changes recorded, and any spare cell
# with an input off its group's tie or an output with a load
set used [dict create]
foreach record $counts_earlier_records {
  set file [open $record]
  foreach line [split [string trim [read $file]] \n] {
    set name [lindex [split $line \t] 1]
    if {[$block findInst $name] eq "NULL"} {
      error "spare cell $name of $record is not in the layout"
    }
    dict set used $name earlier
  }
  close $file
}
set recorded [dict size $used]
dict for {group cells} $groups {
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {([$iterm isInputSignal] && ![string match ${spare_prefix}*_low_* [$net getName]]) ||
          ([$iterm isOutputSignal] && [llength [loads_of $net]] > 0)} {
        dict set used [$inst getName] connected
      }
    }
  }
}
puts "spare cells used before: [dict size $used] ($recorded recorded)"

# The free aoi and inverter of one group through which the wire from the
# term's driver to its loads is shortest, its first part counted by a
# weight, as both cells and the length
proc cheapest_pair {from to weight} {
  set best {}
  set best_cost Inf
  dict for {group cells} $::groups {
    set group_centre [dict get $::group_centres $group]
    set cost [expr {$weight * [microns_between $from $group_centre] + [microns_between $group_centre $to]}]
    if {$cost >= $best_cost} {
      continue
    }
    set found [dict create]
    foreach {cell_kind inst} $cells {
      if {$cell_kind in {aoi inverter} && ![dict exists $found $cell_kind] &&
          ![dict exists $::used [$inst getName]] && ![under_clock $inst]} {
        dict set found $cell_kind $inst
      }
    }
    if {[dict size $found] == 2} {
      set best [list [dict get $found aoi] [dict get $found inverter] $cost]
      set best_cost $cost
    }
  }
  return $best
}

set taken {}
proc claim {inst point purpose} {
  dict set ::used [$inst getName] $purpose
  lappend ::taken [list $purpose [$inst getName] [format %.1f [microns_between [centre $inst] $point]]]
  return $inst
}

# ==============================================================================
# Connections
# ==============================================================================

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

proc drive {iterm name} {
  set name $::counts_net_prefix$name
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  $iterm connect $net
  return $net
}

# Output net of the one cell of a kind among the loads of a net
proc through {net pattern what} {
  set found {}
  foreach iterm [loads_of $net] {
    if {[string match $pattern [master_of [$iterm getInst]]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] has [llength $found] loads of kind $pattern, not one, for $what"
  }
  return [output_net [lindex $found 0]]
}

# Every register or clock gate pin that a net reaches through logic, by name
# inside the FIFO. Registers and gates are the cells with a clock pin.
proc ends_of {net prefix} {
  set ends {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] != 0} {
          error "[$net getName] reaches $name outside $prefix"
        }
        lappend ends [list [string range $name [string length $prefix] end] [[$iterm getMTerm] getName]]
      } else {
        lappend nets [output_net $inst]
      }
    }
  }
  return $ends
}

# Registers in the fan-in of a net through logic, by name
proc registers_behind {net} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [[driver_of $net] getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend registers [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $registers
}

global_route -start_incremental

# ==============================================================================
# Count clear of each receive FIFO
# ==============================================================================

# The old term is the NAND of the link half's clearing and own_reset_seen,
# low while the half clears on an own reset. Its loads move to the new term,
# which is also high while the state register is CLEAR (2'b11):
# new = NOT (old_low NOR (state[1] AND state[0])), an a21oi and an inverter.
set new_cells {}
foreach port $counts_ports {
  set fifo   [format $counts_fifo $port]
  set prefix $fifo.

  # Own reset seen, held inverted, through its inverter to the NAND
  set seen_low [output_net [inst_named $prefix$counts_reset_seen]]
  set seen     [through $seen_low sg13g2_inv_* "port $port own_reset_seen"]
  set term     [through $seen sg13g2_nand2_* "port $port own clear"]

  # Its other input is the clearing term, which reads both state registers.
  set clearing {}
  foreach iterm [[[driver_of $term] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $seen} {
      lappend clearing [$iterm getNet]
    }
  }
  if {[llength $clearing] != 1} {
    error "port $port: the own-clear NAND has [llength $clearing] inputs besides own_reset_seen"
  }
  set behind [registers_behind [lindex $clearing 0]]
  foreach register [list $counts_state_high $counts_state_low] {
    if {"$prefix$register" ni $behind} {
      error "port $port: the own-clear NAND's other input does not read $register"
    }
  }

  # The old term reaches the counters and their gate alone.
  set ends [ends_of $term $prefix]
  foreach end $ends {
    lassign $end name pin
    set allowed 0
    foreach pattern $counts_term_ends {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "port $port: the own clear reaches $name/$pin, which is neither a counter nor the counter gate"
    }
  }
  puts "port $port: own clear [$term getName] reads [llength $behind] registers besides own_reset_seen and reaches\
        [llength $ends] pins of the counters and their gate"

  # State bits, state[0] through the inverter already on its register
  set state_high [output_net [inst_named $prefix$counts_state_high]]
  set state_low  [through [output_net [inst_named $prefix$counts_state_low]] sg13g2_inv_* "port $port state\[0\]"]

  # The pair nearest the path from the old term's driver to its loads
  set old_loads    [loads_of $term]
  set driver_point [centre [[driver_of $term] getInst]]
  set load_point   [middle_of [lmap iterm $old_loads {centre [$iterm getInst]}]]
  set pair [cheapest_pair $driver_point $load_point $counts_driver_weight]
  if {$pair eq ""} {
    error "port $port: no group has a free aoi and inverter"
  }
  lassign $pair aoi inverter
  set direct [microns_between $driver_point $load_point]
  set cost   [expr {[microns_between $driver_point [centre $aoi]] + [microns_between [centre $aoi] $load_point]}]
  if {$cost - $direct > $counts_detour_um} {
    error [format "port %d: the nearest free pair, %s, adds %.0f um to the %.0f um from the term's driver to its loads" \
      $port [$aoi getName] [expr {$cost - $direct}] $direct]
  }
  claim $aoi $driver_point "port $port count clear aoi"
  claim $inverter $driver_point "port $port count clear inverter"

  set clear     [drive [pin_of $aoi Y] port_${port}_count_clear]
  set clear_low [drive [pin_of $inverter Y] port_${port}_count_clear_low]
  join_pin [pin_of $inverter A] $clear
  foreach iterm $old_loads {
    join_pin $iterm $clear_low
  }
  join_pin [pin_of $aoi A1] $state_high
  join_pin [pin_of $aoi A2] $state_low
  join_pin [pin_of $aoi B1] $term
  lappend new_cells [list $port [$aoi getName] [$inverter getName]]
  puts [format "port %d: %s and %s, %.0f um from the driver, %.0f um to the loads (%.0f direct), %d loads moved" \
    $port [$aoi getName] [$inverter getName] [microns_between $driver_point [centre $aoi]] \
    [microns_between [centre $aoi] $load_point] $direct [llength $old_loads]]
}

# ==============================================================================
# Record
# ==============================================================================

set gates [open $::env(FLOW_OUT).gates w]
foreach row $taken {
  puts $gates [join $row \t]
}
close $gates
foreach row $taken {
  puts "spare: [join $row {  }]"
}

foreach row $taken {
  [$block findInst [lindex $row 1]] setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match ${spare_prefix}*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

foreach net [dict values $touched] {
  if {[llength [loads_of $net]] > $counts_max_fanout} {
    error "[$net getName] has [llength [loads_of $net]] loads, over the fanout limit"
  }
}

# A net that the change leaves with its driver alone keeps no wire and has
# nothing to route, so it is named here instead of in the list of nets.
set emptied {}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [loads_of $net]] == 0} {
    lappend emptied [$net getName]
    dict unset touched [$net getName]
  }
}
puts "spare cells used: [llength $taken]"
puts "nets routed again: [dict size $touched]"
puts "nets left without loads: [llength $emptied] ([join [lsort $emptied] { }])"

global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt

write_def $::env(FLOW_OUT)_edit.def
set names [open $::env(FLOW_OUT).nets w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

# ==============================================================================
# Timing before routing
# ==============================================================================

# Worst setup slack at slow and hold at fast through each new cell, on wires
# estimated from the placement
estimate_parasitics -placement
foreach cell $new_cells {
  lassign $cell port aoi inverter
  set line "new term $port:"
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through [get_pins $inverter/Y] -path_delay $kind -corner $corner \
      -group_path_count 1] 0]
    if {$path eq ""} {
      error "port $port: no timed path through $inverter"
    }
    append line [format " %s slack %.3f ns," [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
  puts [string trimright $line ,]
}

# ==============================================================================
# Held wires
# ==============================================================================

# As in the earlier changes: every other routed net becomes a special net
# whose shapes the router cannot move, except nets with lower-layer wire over
# a used spare, which would shut in its pins. Clock nets are held even there,
# so the trees keep their wires.
set spare_boxes {}
foreach row $taken {
  set box [[$block findInst [lindex $row 1]] getBBox]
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
  if {![clock_net $net] && [over_spare $wire]} {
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

source $::env(ECO_TOOL_HOOKS)
route_metal_only $::env(FLOW_OUT).drc.rpt $route_iterations $route_time_limit

foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(FLOW_OUT)_routed.def
