# ------------------------------------------------------------------------------
# power.tcl    Power of one workload at one corner
# ------------------------------------------------------------------------------

foreach name {OWN_VCD OWN_REPORT OWN_SDC OWN_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "power: $name is not set"
    exit 1
  }
}
foreach name {OWN_VCD OWN_SDC} {
  if {![file exists $::env($name)]} {
    puts stderr "power: $::env($name) is missing"
    exit 1
  }
}

# ==============================================================================
# Libraries
# ==============================================================================

# Each corner takes the cells, pads and SRAMs at one supply and temperature.
set corner $::env(OWN_CORNER)
switch -- $corner {
  typ {
    set cell_view  typ_1p20V_25C
    set pad_view   typ_1p2V_3p3V_25C
    set macro_view typ_1p20V_25C
  }
  slow {
    set cell_view  slow_1p08V_125C
    set pad_view   slow_1p08V_3p0V_125C
    set macro_view slow_1p08V_125C
  }
  default {
    puts stderr "power: corner $corner is not typ or slow"
    exit 1
  }
}

set kit_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set macro_cells  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
                    $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
foreach cell $macro_cells {
  lappend libraries $kit_dir/sg13g2_sram/lib/${cell}_$macro_view.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    puts stderr "power: $library is missing"
    exit 1
  }
  read_liberty $library
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach cell $macro_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}

# ==============================================================================
# Design and parasitics
# ==============================================================================

# The routed design comes as netlist and SPEF. A placed design, while the
# layout is being built, comes as DEF with wires estimated from placement.
# The SPEF is the flow's one extraction, so both corners use the same wires.
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  foreach file [list $::env(OWN_NETLIST) $::env(OWN_SPEF)] {
    if {![file exists $file]} {
      puts stderr "power: $file is missing"
      exit 1
    }
  }
  read_verilog $::env(OWN_NETLIST)
  link_design banyoles_twc
  read_sdc $::env(OWN_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(OWN_SPEF)
  set design "netlist $::env(OWN_NETLIST)"
  set parasitics "SPEF $::env(OWN_SPEF)"
} elseif {[info exists ::env(OWN_PARASITICS)] && $::env(OWN_PARASITICS) eq "placement"} {
  if {![file exists $::env(OWN_DEF)]} {
    puts stderr "power: $::env(OWN_DEF) is missing"
    exit 1
  }
  read_def $::env(OWN_DEF)
  read_sdc $::env(OWN_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set design "DEF $::env(OWN_DEF)"
  set parasitics "estimated from placement of $::env(OWN_DEF)"
} else {
  puts stderr "power: OWN_SPEF is not set"
  exit 1
}

# ==============================================================================
# Activity and power
# ==============================================================================

read_vcd -scope banyoles_twc_tb/dut $::env(OWN_VCD)

set report [open $::env(OWN_REPORT) w]
puts $report "corner $corner"
foreach library $libraries {
  puts $report "library $library"
}
puts $report "design $design"
puts $report "parasitics $parasitics"
puts $report "activity $::env(OWN_VCD)"
close $report

if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  report_parasitic_annotation >> $::env(OWN_REPORT)
}
report_activity_annotation >> $::env(OWN_REPORT)
report_power -digits 6 >> $::env(OWN_REPORT)

# ==============================================================================
# Clock network cells
# ==============================================================================

# The Clock group holds every cell whose outputs all lie on a clock net, so
# each standard cell of that kind is listed by type with its power. Cells
# without an output (antenna diodes) fall into that group as well.
set standard_cells [dict create]
foreach cell [get_lib_cells sg13g2_stdcell_$cell_view/*] {
  dict set standard_cells [get_name $cell] 1
}
if {[dict size $standard_cells] == 0} {
  puts stderr "power: no standard cells in library sg13g2_stdcell_$cell_view"
  exit 1
}

set scene [sta::cmd_scene]
set clock_count [dict create]
set clock_power [dict create]
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![dict exists $standard_cells $master]} {
    continue
  }
  set on_clock 1
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      set on_clock 0
      break
    }
  }
  if {!$on_clock} {
    continue
  }
  set watts [lindex [sta::instance_power $instance $scene] 3]
  if {![dict exists $clock_count $master]} {
    dict set clock_count $master 0
    dict set clock_power $master 0.0
  }
  dict incr clock_count $master
  dict set clock_power $master [expr {[dict get $clock_power $master] + $watts}]
}

set report [open $::env(OWN_REPORT) a]
foreach master [lsort [dict keys $clock_count]] {
  puts $report [format "clock_cells %-24s %6d %.6e" $master [dict get $clock_count $master] \
                  [dict get $clock_power $master]]
}
close $report
