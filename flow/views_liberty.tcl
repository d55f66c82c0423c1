# ------------------------------------------------------------------------------
# views_liberty.tcl    Timing model of the routed chip at one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

# Only this corner's libraries are read. With several corners in one session
# the fast model takes the slow corner's clock-to-output and hides hold
# misses at the board.
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(FLOW_IN).odb

# The functional constraints without set_driving_cell, because a driving cell
# on the clock ports would be counted into every arc of the model.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design_top $::env(FLOW_OUT)
