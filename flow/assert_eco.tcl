# ------------------------------------------------------------------------------
# assert_eco.tcl    Reset assertion change on the spare cells
# ------------------------------------------------------------------------------

source flow/open.tcl
source flow/assert_eco_settings.tcl

# The start is the routed layout of release 1.3 and nothing else.
set start_def $::env(FLOW_IN).def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $assert_base_sha256} {
  error "start layout $start_def has SHA-256 $start_sum, not $assert_base_sha256"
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

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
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

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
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
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
               [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]]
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

# Cells of releases 1.2 and 1.3 are taken already: the drivers of their eco_*
# nets, and every cell that release 1.3 recorded.
set used [dict create]
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    dict set used [[[driver_of $net] getInst] getName] earlier
  }
}
set earlier_gates [open $::env(FLOW_IN).gates]
foreach line [split [string trim [read $earlier_gates]] \n] {
  set name [lindex [split $line \t] 1]
  if {[$block findInst $name] eq "NULL"} {
    error "spare cell $name of release 1.3 is not in the layout"
  }
  dict set used $name earlier
}
close $earlier_gates
puts "spare cells used before: [dict size $used]"

# The free cell of a kind in the group through which a wire from one point
# to another is shortest, the first part counted by a weight, as the cell
# and that length, or nothing
proc cheapest {kind from to weight} {
  set best {}
  set best_cost Inf
  dict for {group cells} $::groups {
    set group_centre [dict get $::group_centres $group]
    set cost [expr {$weight * [microns_between $from $group_centre] + [microns_between $group_centre $to]}]
    if {$cost >= $best_cost} {
      continue
    }
    foreach {cell_kind inst} $cells {
      if {$cell_kind eq $kind && ![dict exists $::used [$inst getName]] && ![under_clock $inst]} {
        set best [list $inst $cost]
        set best_cost $cost
        break
      }
    }
  }
  return $best
}

# The same for a free nand2_1 and a free inv_2 of one group, as both cells
# and the length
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
      if {$cell_kind in {nand inverter} && ![dict exists $found $cell_kind] &&
          ![dict exists $::used [$inst getName]] && ![under_clock $inst]} {
        dict set found $cell_kind $inst
      }
    }
    if {[dict size $found] == 2} {
      set best [list [dict get $found nand] [dict get $found inverter] $cost]
      set best_cost $cost
    }
  }
  return $best
}

# Each cell taken is recorded with its distance from the point it serves.
set taken {}
proc claim {inst point purpose} {
  dict set ::used [$inst getName] $purpose
  lappend ::taken [list $purpose [$inst getName] [format %.1f [microns_between [centre $inst] $point]]]
  return $inst
}

proc take {kind point purpose} {
  set found [cheapest $kind $point $point 0]
  if {$found eq ""} {
    error "no free spare $kind for $purpose"
  }
  return [claim [lindex $found 0] $point $purpose]
}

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
  set name $::assert_net_prefix$name
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  $iterm connect $net
  return $net
}

# A net that reaches a load farther than the reach passes buffers of groups:
# the first beside its source, then others in equal steps of at most one hop.
proc carry {net from to name reach} {
  if {[microns_between $from $to] <= $reach} {
    return $net
  }
  set buffer [take buffer $from "$name 0"]
  join_pin [pin_of $buffer A] $net
  set net [drive [pin_of $buffer X] ${name}_0]
  set from [centre $buffer]
  set steps [expr {int(ceil([microns_between $from $to] / $::assert_hop_um))}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {$step / double($steps)}]
    set point [list [expr {round($from_x + ($to_x - $from_x) * $share)}] \
                    [expr {round($from_y + ($to_y - $from_y) * $share)}]]
    set buffer [take buffer $point "$name $step"]
    join_pin [pin_of $buffer A] $net
    set net [drive [pin_of $buffer X] ${name}_$step]
  }
  return $net
}

global_route -start_incremental

# ==============================================================================
# Gate enables
# ==============================================================================

# Each gate's GATE pin leaves its enable net for the AND of that net and the
# core reset: a mux2_1 with A0 on its tie, or a nand2_1 and an inv_2 of one
# group, whichever gives the shorter enable wire. The old drivers are small
# cells, so their part of the wire counts double: the AND then stands beside
# a far driver, or beside the gate when the driver is near it. The nand2_1
# and inv_2 are faster than the mux2_1, so they win a tie. The reset input of
# each AND is collected for the term.
set term_loads {}
foreach {label name} $assert_gates {
  set gate     [inst_named $name]
  set gate_pin [pin_of $gate GATE]
  set enable   [$gate_pin getNet]
  set gate_point   [centre $gate]
  set driver_point [centre [[driver_of $enable] getInst]]

  # A weak driver far from every free AND first drives a buffer beside it.
  if {$label in $assert_buffered_enables} {
    set buffer [take buffer $driver_point "$label enable buffer"]
    join_pin [pin_of $buffer A] $enable
    set enable [drive [pin_of $buffer X] ${label}_enable_buffered]
    set driver_point [centre $buffer]
  }

  set mux  [cheapest mux $driver_point $gate_point $assert_driver_weight]
  set pair [cheapest_pair $driver_point $gate_point $assert_driver_weight]
  if {$mux ne "" && ($pair eq "" || [lindex $mux 1] < [lindex $pair 2])} {
    set and [claim [lindex $mux 0] $driver_point "$label enable mux"]
    join_pin [pin_of $and A1] $enable
    set new_enable [drive [pin_of $and X] ${label}_enable]
    set term_pin [pin_of $and S]
  } elseif {$pair ne ""} {
    set and      [claim [lindex $pair 0] $driver_point "$label enable nand"]
    set inverter [claim [lindex $pair 1] $driver_point "$label enable inverter"]
    join_pin [pin_of $and A] $enable
    join_pin [pin_of $inverter A] [drive [pin_of $and Y] ${label}_enable_low]
    set new_enable [drive [pin_of $inverter Y] ${label}_enable]
    set term_pin [pin_of $and B]
  } else {
    error "no free spare AND for $label"
  }

  # The gate wrappers are kept cells, so the hold is lifted for the move.
  $gate setDoNotTouch 0
  join_pin $gate_pin $new_enable
  $gate setDoNotTouch 1
  lappend term_loads [list $label $term_pin [centre $and]]
}

# ==============================================================================
# Core reset term
# ==============================================================================

# Places where the term may join the core reset tree: the pins of the nets
# of its strong buffers up to the tap depth behind the test mux. Each such
# net takes a few short stubs at most, so the tree's own clears keep their
# timing.
set core_mux [inst_named $assert_core_mux]
set root_point [centre $core_mux]
set stages [list [list [pin_of $core_mux X] 0]]
set taps {}
for {set index 0} {$index < [llength $stages]} {incr index} {
  lassign [lindex $stages $index] output depth
  set net [$output getNet]
  if {[[[$output getInst] getMaster] getName] in $assert_tap_cells} {
    foreach iterm [$net getITerms] {
      lappend taps [list $net [centre [$iterm getInst]] $depth]
    }
  }
  if {$depth >= $assert_tap_depth} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        ![string match ${spare_prefix}* [$inst getName]]} {
      lappend stages [list [pin_of $inst X] [expr {$depth + 1}]]
    }
  }
}
set tapped [dict create]

# The tap nearest to a point on a net that can take another stub, nearest
# the root on a tie
proc nearest_tap {point} {
  set best {}
  set best_distance Inf
  foreach tap $::taps {
    lassign $tap net tap_point depth
    set name [$net getName]
    if {([dict exists $::tapped $name] && [dict get $::tapped $name] >= $::assert_tap_stubs) ||
        [loads_of $net] >= $::assert_max_fanout} {
      continue
    }
    set distance [microns_between $point $tap_point]
    if {$distance < $best_distance} {
      set best [list $net $tap_point $depth $distance]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tap of the core reset tree can take another stub"
  }
  dict incr ::tapped [[lindex $best 0] getName]
  return $best
}

# Branches: from the farthest AND inwards, each AND with the others within
# the branch reach, up to the fanout limit, shares one buffer. The buffer
# joins the nearest tap by a stub, or when it is farther, through carry
# buffers.
set remaining [lsort -real -decreasing -index 3 [lmap load $term_loads {
  lassign $load label pin point
  list $label $pin $point [microns_between $root_point $point]
}]]
set branch 0
while {[llength $remaining] > 0} {
  set seed_point [lindex $remaining 0 2]
  set members {}
  set others {}
  foreach load $remaining {
    if {[llength $members] < $assert_max_fanout &&
        [microns_between $seed_point [lindex $load 2]] <= $assert_branch_reach_um} {
      lappend members $load
    } else {
      lappend others $load
    }
  }
  set remaining $others

  set buffer [take buffer [middle_of [lmap load $members {lindex $load 2}]] "core term branch $branch"]
  set branch_net [drive [pin_of $buffer X] core_term_$branch]
  foreach load $members {
    join_pin [lindex $load 1] $branch_net
  }
  lassign [nearest_tap [centre $buffer]] tap_net tap_point depth distance
  join_pin [pin_of $buffer A] \
    [carry $tap_net $tap_point [centre $buffer] core_term_${branch}_carry $assert_stub_um]
  puts [format "term branch %d: %s, from %s at depth %d, %.0f um" $branch \
    [join [lmap load $members {lindex $load 0}] { }] [$tap_net getName] $depth $distance]
  incr branch
}

# ==============================================================================
# Link and ring synchronizers
# ==============================================================================

# The first stage is cleared by the test clear alone, the net that already
# clears the second stage.
set test_clears [dict create]
foreach {domain first clear_name} $assert_domains {
  set first [inst_named $first]
  set clear [net_named $clear_name]
  set clear_point [centre [[driver_of $clear] getInst]]
  join_pin [pin_of $first RESET_B] \
    [carry $clear $clear_point [centre $first] ${domain}_test_clear_carry $assert_hop_um]
  dict set test_clears $domain $clear
}

# ==============================================================================
# Output data registers
# ==============================================================================

# The registers leave the transmit tree for the transmit test clear, in runs
# of bit order within the fanout limit, each run behind a buffer of its own.
set clear       [dict get $test_clears transmit]
set clear_point [centre [[driver_of $clear] getInst]]
set registers {}
for {set bit 0} {$bit < $assert_data_width} {incr bit} {
  lappend registers [inst_named [format $assert_data_register $bit]]
}
set runs [expr {($assert_data_width + $assert_max_fanout - 1) / $assert_max_fanout}]
set run_length [expr {($assert_data_width + $runs - 1) / $runs}]
for {set run 0} {$run < $runs} {incr run} {
  set members [lrange $registers [expr {$run * $run_length}] [expr {($run + 1) * $run_length - 1}]]
  set run_buffer [take buffer [middle_of [lmap register $members {centre $register}]] "transmit data clear $run"]
  join_pin [pin_of $run_buffer A] \
    [carry $clear $clear_point [centre $run_buffer] transmit_data_clear_${run}_carry $assert_hop_um]
  set run_net [drive [pin_of $run_buffer X] transmit_data_clear_$run]
  foreach register $members {
    join_pin [pin_of $register RESET_B] $run_net
  }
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

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match ${spare_prefix}*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

foreach net [dict values $touched] {
  if {[loads_of $net] > $assert_max_fanout} {
    error "[$net getName] has [loads_of $net] loads, over the fanout limit"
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
  if {[loads_of $net] == 0} {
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
# Term timing before routing
# ==============================================================================

# Worst setup slack at slow through each AND's reset input and through its
# enable input, both ending at the gate's GATE pin, on wires estimated from
# the placement
estimate_parasitics -placement
foreach load $term_loads {
  lassign $load label term_pin
  set and [[$term_pin getInst] getName]
  set enable_pin [expr {[string match *_mux_* $and] ? "A1" : "A"}]
  set line "term $label:"
  foreach {kind pin} [list reset [[$term_pin getMTerm] getName] enable $enable_pin] {
    set path [lindex [find_timing_paths -through [get_pins $and/$pin] -path_delay max -corner slow \
      -group_path_count 1] 0]
    if {$path eq ""} {
      append line " $kind untimed"
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    append line [format " %s arrival %.3f slack %.3f ns," $kind $arrival [get_property $path slack]]
  }
  puts [string trimright $line ,]
}

# ==============================================================================
# Held wires
# ==============================================================================

# As in the changes of releases 1.2 and 1.3: every other routed net becomes a
# special net whose shapes the router cannot move, except nets with
# lower-layer wire over a used spare, which would shut in its pins. Clock nets
# are held even there, so the trees keep their wires.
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
