# ------------------------------------------------------------------------------
# synth.tcl    Chip synthesis with gatesyn at the slow corner
# ------------------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl SOURCES.. (from the project root); SYNTH_DIR
# names another output folder than build/synth.

set top      banyoles_twc
set out      build/synth
if {[info exists ::env(SYNTH_DIR)]} {
  set out $::env(SYNTH_DIR)
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads  4

set_thread_count $threads

# ==============================================================================
# Libraries
# ==============================================================================

# The cells come first, since they set the units, and the SRAM macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty views/bondpad_70x70.lib

# Without the technology LEF the estimate takes the library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ==============================================================================
# Cells
# ==============================================================================

# Pads would otherwise serve as buffers. Flops are limited to the reset flop
# that the scan step swaps for sg13g2_sdfrbpq_1, and no latch is inferred.
set_dont_use {sg13g2_IOPad* sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}

# The library bars its scan clock gate, which the RTL and gating both use.
unset_dont_use sg13g2_slgcp_1

# ==============================================================================
# Registers and clock gates
# ==============================================================================

# Registers keep their names and polarity, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-level gates for enables that the RTL leaves as multiplexers. Their
# test enable is tied low here and joins scan_en when the chains are stitched.
set_clock_gating -cells sg13g2_slgcp_1

# ==============================================================================
# Design and constraints
# ==============================================================================

read_rtl -top $top {*}$argv
link_design $top

read_sdc -read_dir /opt/signoff constraints/synthesis.sdc

# Pads, bond pads, clock gates, clock muxes, output muxes and the forwarded
# clock's cells are placed by hand and stay as they are.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == bondpad_70x70"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_nor2_2"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_dlygate4sd3_1"]

# ==============================================================================
# Synthesis
# ==============================================================================

# The Horner steps, the drift product and the tracker update each fill most
# of a core cycle, and the balanced goal builds ripple adders there.
file mkdir $out
synthesize -goal speed -stages $out/stages

# ==============================================================================
# Results
# ==============================================================================

write_netlist $out/$top.v
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

report_results              > $out/results.rpt
report_cell_usage           > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_wns -digits 3        > $out/wns.rpt
report_tns -digits 3        > $out/tns.rpt
report_memories             > $out/memories.rpt
report_self_check           > $out/self_check.rpt
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.tsv
