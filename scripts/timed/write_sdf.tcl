# ------------------------------------------------------------------------------
# write_sdf.tcl    Delay file of the final netlist at one corner
# ------------------------------------------------------------------------------

foreach file $::env(SDF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)

set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# The timer leaves the clear arcs of the flops out by default, and would then
# write a reset-to-output delay of zero.
set sta_preset_clear_arcs_enabled 1

write_sdf -divider . -digits 4 $::env(SDF_OUT)
