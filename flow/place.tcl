# ------------------------------------------------------------------------------
# place.tcl    Placement with scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/open.tcl

# ==============================================================================
# Output registers beside their pads
# ==============================================================================

# Each output register and its output mux are held in a small region at the
# core edge in front of their pad, and so are the inverting cell and the
# centring delay of out_clk, up to the transmit clock mux. Every output then
# has the same short wire to its pad, and the lag of the word behind out_clk
# stays in its window on every bit rather than growing with the distance.
proc output_path_cells {port} {
  set cells {}
  set net [core_net_of_port $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match $::clock_mux_pattern [$inst getName]]} {
      return $cells
    }
    lappend cells $inst
    if {[[$inst getMaster] getName] eq $::scan_flop_cell} {
      return $cells
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "$port: cannot follow [$inst getName] towards its register"
    }
    set net [$input getNet]
  }
  error "$port: no register within 16 cells of the pad"
}

set core [$block getCoreArea]
set region_depth [dbu $output_region_depth]
set region_half  [dbu [expr {$output_region_width / 2.0}]]
set output_ports {out_valid out_clk}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend output_ports "out_data\[$bit\]"
}
foreach port $output_ports {
  set pad [pad_of_port $port]
  set box [$pad getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] >= [$core xMax]} {
    set area [list [expr {[$core xMax] - $region_depth}] [expr {$center_y - $region_half}] \
                   [$core xMax] [expr {$center_y + $region_half}]]
  } elseif {[$box yMin] >= [$core yMax]} {
    set area [list [expr {$center_x - $region_half}] [expr {[$core yMax] - $region_depth}] \
                   [expr {$center_x + $region_half}] [$core yMax]]
  } else {
    error "$port: pad [$pad getName] is not on the east or north side"
  }
  # A pad beyond the end of the core edge gets the last stretch of that edge.
  lassign $area x0 y0 x1 y1
  set shift_x [expr {max([$core xMin] - $x0, 0) - max($x1 - [$core xMax], 0)}]
  set shift_y [expr {max([$core yMin] - $y0, 0) - max($y1 - [$core yMax], 0)}]
  set area [list [expr {$x0 + $shift_x}] [expr {$y0 + $shift_y}] [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}]]
  set name [string map {[ _ ] {}} $port]
  set region [odb::dbRegion_create $block output_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region output_$name]
  foreach inst [output_path_cells $port] {
    $group addInst $inst
  }
}

global_placement -density $place_density

# ==============================================================================
# Scan chains
# ==============================================================================

# The functional RTL ties the scan input of each output mux low.
proc scan_mux_input {port} {
  set net [core_net_of_port $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A1]
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
          error "$port: scan input of [$inst getName] is not tied low"
        }
      }
      return $input
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "$port: no scan output mux before [$inst getName]"
    }
    set net [$input getNet]
  }
  error "$port: no scan output mux found"
}

set scan_buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set core_x0 [[$block getCoreArea] xMin]
set column_step [dbu $scan_column_width]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]

# Chain i takes the i-th band from the south, so it runs from hit0_data[i]
# on the west side to out_data[i] on the east side.
set count [llength $flops]
set base  [expr {$count / $scan_chain_count}]
set extra [expr {$count % $scan_chain_count}]
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {($x - $core_x0) / $column_step}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }

  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $sync_first_stage [[lindex $order $last] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [core_net_of_port "$scan_in_port\[$chain\]"]
  foreach inst $order {
    # A kept output register net takes its next scan input all the same.
    set kept [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    [$inst findITerm SCD] connect $previous
    $previous setDoNotTouch $kept
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]

    # An output register's net to its pad is kept from repair, so the chain
    # leaves it through a buffer whose own net hold repair may still pad.
    if {[$previous isDoNotTouch]} {
      set buffer [odb::dbInst_create $block $scan_buffer_master "[$inst getName]_scan_buffer"]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $previous setDoNotTouch 0
      [$buffer findITerm A] connect $previous
      $previous setDoNotTouch 1
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$buffer findITerm X] connect $previous
    }
  }
  set mux_input [scan_mux_input "$scan_out_port\[$chain\]"]
  set mux [$mux_input getInst]
  set kept [$previous isDoNotTouch]
  $previous setDoNotTouch 0
  $mux setDoNotTouch 0
  $mux_input disconnect
  $mux_input connect $previous
  $mux setDoNotTouch 1
  $previous setDoNotTouch $kept

  puts "scan chain $chain: $size flops, last [[lindex $order end] getName]"
}

# ==============================================================================
# Timing-driven placement and repair
# ==============================================================================

global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
global_connect
source flow/spares.tcl

detailed_placement
check_placement
report_design_area

# The output regions have served placement. Repairs after the clock tree
# legalize around their cells, so the regions are removed, not left to bind.
foreach group [$block getGroups] {
  if {[string match output_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match output_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

set scan_enable [core_net_of_port $scan_enable_port]
puts "scan enable net [$scan_enable getName]: [llength [$scan_enable getITerms]] pins"

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Bond pads, corners and pad fillers have no logic view, so the netlist for
# the equivalence check leaves them out.
write_verilog -remove_cells [concat $corner_cell $io_filler_cells] $::env(FLOW_OUT).v
