# ------------------------------------------------------------------------------
# power.tcl    Power of one workload at the typical corner
# ------------------------------------------------------------------------------

foreach name {OWN_VCD OWN_REPORT OWN_SDC} {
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

set kit_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set macro_cells  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach cell $macro_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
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
puts $report "parasitics $parasitics"
puts $report "activity $::env(OWN_VCD)"
close $report

if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  report_parasitic_annotation >> $::env(OWN_REPORT)
}
report_activity_annotation >> $::env(OWN_REPORT)
report_power -digits 6 >> $::env(OWN_REPORT)
