# ------------------------------------------------------------------------------
# open.tcl    Libraries, design and constraints of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty_files($corner) {
    read_liberty -corner $corner $file
  }
}

if {[info exists ::env(FLOW_DEF)]} {
  foreach file $lef_files {
    read_lef $file
  }
  read_def $::env(FLOW_DEF)
} elseif {$::env(FLOW_IN) eq ""} {
  foreach file $lef_files {
    read_lef $file
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
} else {
  read_db $::env(FLOW_IN).odb
}

# The messages of the constraints are kept for the flow gate.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical $keep_instances]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# The nets from each output register through its output mux to the pad, and
# those of out_clk's centring delay, are kept too. Repair would otherwise
# buffer them, and the designed lag of the word behind out_clk would change.
foreach inst [$block getInsts] {
  if {![string match $keep_instances [$inst getName]]} {
    continue
  }
  if {[string match $fixed_delay_cell [[$inst getMaster] getName]]} {
    set kept_pins {A X}
  } elseif {[string match $output_mux_pattern [$inst getName]]} {
    set kept_pins {A0 X}
  } else {
    continue
  }
  foreach kept_pin $kept_pins {
    set kept_net [[$inst findITerm $kept_pin] getNet]
    if {$kept_net ne "NULL"} {
      $kept_net setDoNotTouch 1
    }
  }
}

source flow/query.tcl

if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal [join $signal_layers -]
}
