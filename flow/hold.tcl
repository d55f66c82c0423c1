# ------------------------------------------------------------------------------
# hold.tcl    Routed repair of shift hold and electrical margins
# ------------------------------------------------------------------------------

# Run with the shift constraints as FLOW_SDC. The repair after routing times
# mode func alone, and crossings from the link and ring trees into the core
# tree meet hold checks only in test mode, so they are checked here again on
# extracted wires.
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).routed.spef
read_spef  $::env(FLOW_OUT).routed.spef
report_worst_slack -min

# ==============================================================================
# Repair
# ==============================================================================

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# The reset pads are bounded to 8 ns in mode func, from the pad to the
# synchronizers and bypass muxes and on through the reset trees. Shift hold
# against the pad clock needs about 3 ns at the fast corner on the same paths,
# which no delay meets within that bound at the slow corner, so the reset cones
# are kept as they are and their shift hold is left to the constraints.
set pending {}
foreach port {core_rst_n link_rst_n ring_rst_n} {
  lappend pending [core_net_of_port $port]
}
set kept_nets  [dict create]
set kept_cells {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $kept_nets [$net getName]]} {
    continue
  }
  dict set kept_nets [$net getName] $net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "reset nets kept: [dict size $kept_nets]"

remove_fillers
global_route -start_incremental
repair_design -cap_margin $routed_limit_margin -slew_margin $routed_limit_margin

# Each load of a hit input gets a buffer of its own. The registers behind an
# input need far more hold delay than the clock gate enable on the same input,
# whose gate clocks earlier, and delay on the shared net broke that enable's
# setup in mode func.
set split_nets {}
foreach port [get_ports $deferred_hold_ports] {
  set net [core_net_of_port [get_full_name $port]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
      insert_buffer -buffer_cell $scan_buffer_cell -load_pins [get_pins [$iterm getName]] \
        -buffer_name input_split -net_name input_split
    }
  }
  $net setDoNotTouch 1
  lappend split_nets $net
}
puts "input nets split: [llength $split_nets]"

# This session times mode shift alone, so the setup bound of mode func on the
# hit inputs is given as a maximum delay, which the hold repair keeps.
set_max_delay $deferred_hold_bound -ignore_clock_latency -from [get_ports $deferred_hold_ports]
repair_timing -hold -hold_margin $shift_hold_margin -skip_size_down -hold_missed_only
foreach net $split_nets {
  $net setDoNotTouch 0
}

# Hold repair may swap a driver of a long net for a delay cell that cannot
# carry its load, so the electrical limits are repaired once more. Hold after
# them is repaired with buffers alone, since a second swap undid the first
# repair.
repair_design -cap_margin $routed_limit_margin -slew_margin $routed_limit_margin
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net [dict values $kept_nets] {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
detailed_placement

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion.rpt

filler_placement $filler_cells
global_connect
check_placement

# ==============================================================================
# Detailed route
# ==============================================================================

if {[dict size $touched] > 0} {
  detailed_route \
    -output_drc         $::env(FLOW_OUT).drc.rpt \
    -droute_end_iter    $route_iterations \
    -droute_time_limit  $route_time_limit
}

check_antennas

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef  $::env(FLOW_OUT).spef
report_worst_slack -max
report_worst_slack -min
report_design_area
