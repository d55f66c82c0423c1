# ------------------------------------------------------------------------------
# setup.tcl    Netlist, libraries and constraints
# ------------------------------------------------------------------------------

source flow/open.tcl

report_design_area
check_setup

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
