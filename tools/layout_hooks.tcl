# ------------------------------------------------------------------------------
# layout_hooks.tcl    Steps that use the router tool's own commands
# ------------------------------------------------------------------------------

# Setup and hold repair on extracted wires, routing the changed nets
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -repair_args  [list -skip_buffer_removal -hold_missed_only] \
    -extract_args [list -ext_model_file $rules]
}
