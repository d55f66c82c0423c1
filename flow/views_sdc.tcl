# ------------------------------------------------------------------------------
# views_sdc.tcl    One mode's constraints, flattened for hand-off
# ------------------------------------------------------------------------------

source flow/settings.tcl

foreach file $liberty_files(slow) {
  read_liberty $file
}
read_db $::env(FLOW_IN).odb

# The mode's file sources the shared ones from the project root. Writing it
# back resolves every source, variable and query against the final netlist,
# so a name that matches nothing there would silently drop its constraint.
utl::teeStringBegin
read_sdc $::env(VIEWS_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) } $messages]} {
  error "$::env(VIEWS_SDC) does not read cleanly on the final netlist"
}

write_sdc -digits 4 $::env(FLOW_OUT)
