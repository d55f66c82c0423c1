# ------------------------------------------------------------------------------
# reset_eco_settings.tcl    Settings of the reset change
# ------------------------------------------------------------------------------

# Release 1.3 changes the routed layout of release 1.2 (run R32) on its spare
# cells. The stage refuses any other start.
set reset_base_sha256 ef3ee888149e1772871fc722b9873ea30754e115219bb96db24dbbc34826aa6a

# Registers of the change, by their names in the layout
set reset_core_sync1   {u_core.u_core_reset.u_sync.stage1$_DFF_P_}
set reset_core_sync2   {u_core.u_core_reset.u_sync.stage2$_DFF_P_}
set reset_core_reg     {u_core.u_core_reset.reset_n_q$_DFF_P_}
set reset_core_count   {u_core.u_core_reset.elapsed[0]$_DFF_P_}
set reset_core_mux     {u_core.u_core_reset.u_bypass.u_cell}
set reset_bist_enable  {u_core.u_mbist.bist_enable$_DFFE_PN0P_}

# Update engine registers whose state says that a second write follows:
# WRITE_FIRST (state 10) with write_valid and not write_kind
set reset_update_high  {u_core.u_update_engine.state[1]$_DFFE_PN0P_}
set reset_update_low   {u_core.u_update_engine.state[0]$_DFFE_PN0P_}
set reset_update_valid {u_core.u_update_engine.write_valid$_DFFE_PN0P_}
set reset_update_kind  {u_core.u_update_engine.write_kind$_DFFE_PN0P_}

# Link and ring synchronizers, each with its test mux
set reset_domains {
  receive  {u_core.u_receive_reset.u_sync.stage1$_DFF_P_}  {u_core.u_receive_reset.u_sync.stage2$_DFF_P_}  {u_core.u_receive_reset.u_bypass.u_cell}
  transmit {u_core.u_transmit_reset.u_sync.stage1$_DFF_P_} {u_core.u_transmit_reset.u_sync.stage2$_DFF_P_} {u_core.u_transmit_reset.u_bypass.u_cell}
  ring     {u_core.u_ring_reset.u_sync.stage1$_DFF_P_}     {u_core.u_ring_reset.u_sync.stage2$_DFF_P_}     {u_core.u_ring_reset.u_bypass.u_cell}
}

# A net of the change longer than this gets a buffer of a group on its way.
set reset_hop_um 500.0

# Layers of the cells' pins and of the ways into them
set eco_pin_layers {Metal1 Metal2}
