# ------------------------------------------------------------------------------
# place.tcl    Placement with scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/open.tcl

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
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set mux_input [scan_mux_input "$scan_out_port\[$chain\]"]
  set mux [$mux_input getInst]
  $mux setDoNotTouch 0
  $mux_input disconnect
  $mux_input connect $previous
  $mux setDoNotTouch 1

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

detailed_placement
check_placement
report_design_area

set scan_enable [core_net_of_port $scan_enable_port]
puts "scan enable net [$scan_enable getName]: [llength [$scan_enable getITerms]] pins"

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# Bond pads, corners and pad fillers have no logic view, so the netlist for
# the equivalence check leaves them out.
write_verilog -remove_cells [concat $bondpad_cell $corner_cell $io_filler_cells] $::env(FLOW_OUT).v
