# ------------------------------------------------------------------------------
# reset_eco.tcl    Reset change on the spare cells
# ------------------------------------------------------------------------------

source flow/open.tcl
source flow/reset_eco_settings.tcl

# The start is the routed layout of release 1.2 and nothing else.
set start_def $::env(FLOW_IN).def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $reset_base_sha256} {
  error "start layout $start_def has SHA-256 $start_sum, not $reset_base_sha256"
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

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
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

# A spare group's tie net reaches its flop's clock pin but is no clock.
proc clock_net {net} {
  if {[string match ${::spare_prefix}*_low_* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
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

# Groups by number, each with its centre and its cells by kind
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(\[a-z\]+)_(\\d+)\$" [$inst getName] -> group kind index]} {
    continue
  }
  dict lappend groups [scan $group %d] $kind $inst
}
set group_centres [dict create]
dict for {group cells} $groups {
  set xs {}
  set ys {}
  foreach {kind inst} $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set group_centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
puts "spare groups: [dict size $groups]"

# Cells of release 1.2's change are taken already.
set used [dict create]
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  set iterm [driver_of $net]
  dict set used [[$iterm getInst] getName] release_1_2
}

# The free cell of a kind in the group nearest to a point
proc take {kind point purpose} {
  set best ""
  set best_distance Inf
  dict for {group cells} $::groups {
    set distance [microns_between $point [dict get $::group_centres $group]]
    if {$distance >= $best_distance} {
      continue
    }
    foreach {cell_kind inst} $cells {
      if {$cell_kind eq $kind && ![dict exists $::used [$inst getName]] && ![under_clock $inst]} {
        set best $inst
        set best_distance $distance
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for $purpose"
  }
  dict set ::used [$best getName] $purpose
  lappend ::taken [list $purpose [$best getName] [format %.1f $best_distance]]
  return $best
}
set taken {}

# ==============================================================================
# Connections
# ==============================================================================

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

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

proc drive {iterm name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  $iterm connect $net
  return $net
}

# A net from a point to a far load passes a buffer of a group on its way.
proc carry {net from to name} {
  set distance [microns_between $from $to]
  if {$distance <= $::reset_hop_um} {
    return $net
  }
  lassign $from fx fy
  lassign $to tx ty
  set middle [list [expr {($fx + $tx) / 2}] [expr {($fy + $ty) / 2}]]
  set buffer [take buffer $middle $name]
  join_pin [pin_of $buffer A] $net
  return [drive [pin_of $buffer X] $name]
}

foreach name [dict keys $used] {
  if {[dict get $used $name] ne "release_1_2"} {
    [$block findInst $name] setDoNotTouch 0
  }
}

global_route -start_incremental

set core_sync1   [inst_named $reset_core_sync1]
set core_sync2   [inst_named $reset_core_sync2]
set core_reg     [inst_named $reset_core_reg]
set core_count   [inst_named $reset_core_count]
set core_mux     [inst_named $reset_core_mux]
set bist_enable  [inst_named $reset_bist_enable]
set update_high  [inst_named $reset_update_high]
set update_low   [inst_named $reset_update_low]
set update_valid [inst_named $reset_update_valid]
set update_kind  [inst_named $reset_update_kind]
set core_point   [centre $core_reg]
set far_point    [centre $update_high]

# Pads: each synchronizer's first stage takes its pad as data.
set core_pad  [net_of $core_sync1 D]
set core_test [net_of $core_mux S]
set busy      [net_of $core_count D]
set idle      [net_of [[driver_of $busy] getInst] A]

# Link and ring synchronizers: the pad clears the first stage, and in test
# mode the second through (pad or not test_mode).
proc test_clear {flop pad test name} {
  set point [centre $flop]
  set inverter [take inverter $point "$name inverted pad"]
  set nand     [take nand $point "$name test clear"]
  join_pin [pin_of $inverter A] $pad
  join_pin [pin_of $nand A] [drive [pin_of $inverter Y] eco_${name}_pad_low]
  join_pin [pin_of $nand B] $test
  join_pin [pin_of $flop RESET_B] [drive [pin_of $nand Y] eco_${name}_test_clear]
}

foreach {domain first second mux} $reset_domains {
  set first  [inst_named $first]
  set second [inst_named $second]
  set pad    [net_of $first D]
  join_pin [pin_of $first RESET_B] $pad
  test_clear $second $pad [net_of [inst_named $mux] S] $domain
}

# Core synchronizer: the pad clears both stages. reset_n_q takes the test
# clear.
foreach stage [list $core_sync1 $core_sync2] {
  join_pin [pin_of $stage RESET_B] $core_pad
}
test_clear $core_reg $core_pad $core_test core

# Hold: reset_n_q takes (not busy) or (second write and not BIST enable and
# not elapsed[0]), as a mux on elapsed[0] between (not busy) and (not busy or
# second write and not BIST enable). The term is formed beside the update
# engine as its inverse, quiet.
set valid_nand [take nand $far_point "hold state[1] and write_valid"]
join_pin [pin_of $valid_nand A] [net_of $update_high Q]
join_pin [pin_of $valid_nand B] [net_of $update_valid Q]
set enable_nor [take nor $far_point "hold not BIST enable"]
join_pin [pin_of $enable_nor A] [drive [pin_of $valid_nand Y] eco_core_hold_valid_low]
join_pin [pin_of $enable_nor B] [net_of $bist_enable Q]
set kind_nor [take nor $far_point "hold not state[0] and not write_kind"]
join_pin [pin_of $kind_nor A] [net_of $update_low Q]
join_pin [pin_of $kind_nor B] [net_of $update_kind Q]
set quiet_nand [take nand $far_point "hold quiet"]
join_pin [pin_of $quiet_nand A] [drive [pin_of $enable_nor Y] eco_core_hold_pair]
join_pin [pin_of $quiet_nand B] [drive [pin_of $kind_nor Y] eco_core_hold_first]
set quiet [drive [pin_of $quiet_nand Y] eco_core_hold_quiet]
set quiet_buffer [take buffer $far_point "hold driver"]
join_pin [pin_of $quiet_buffer A] $quiet
set quiet [drive [pin_of $quiet_buffer X] eco_core_hold_quiet_far]
set quiet [carry $quiet $far_point $core_point eco_core_hold_quiet_near]

set hold_nand [take nand $core_point "hold not busy or pending"]
join_pin [pin_of $hold_nand A] $busy
join_pin [pin_of $hold_nand B] $quiet
set pending [drive [pin_of $hold_nand Y] eco_core_hold_pending]
set hold_mux [take mux $core_point "hold select"]
join_pin [pin_of $hold_mux A0] $pending
join_pin [pin_of $hold_mux A1] $idle
join_pin [pin_of $hold_mux S] [net_of $core_count Q]
join_pin [pin_of $core_reg D] [drive [pin_of $hold_mux X] eco_core_reset_next]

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
puts "spare cells used: [llength $taken]"
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt

write_def $::env(FLOW_OUT)_edit.def
set names [open $::env(FLOW_OUT).nets w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

# ==============================================================================
# Held wires
# ==============================================================================

# As in the change of release 1.2: every other routed net becomes a special
# net whose shapes the router cannot move, except nets with lower-layer wire
# over a used spare, which would shut in its pins. Clock nets are held even
# there, so the trees keep their wires.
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
