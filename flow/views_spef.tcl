# ------------------------------------------------------------------------------
# views_spef.tcl    Parasitics of the routed chip for one rule set
# ------------------------------------------------------------------------------

read_db $::env(FLOW_IN).odb

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(FLOW_OUT)
