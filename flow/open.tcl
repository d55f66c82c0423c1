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

if {$::env(FLOW_IN) eq ""} {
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

# The output delay chains keep their nets too, from the output register to
# the pad, or placement and hold repair buffer them and the designed lag of
# out_data behind out_clk changes.
foreach inst [$block getInsts] {
  if {[string match $keep_instances [$inst getName]] &&
      [string match $fixed_delay_cell [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

source flow/query.tcl

if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal [join $signal_layers -]
}
