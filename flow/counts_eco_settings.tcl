# ------------------------------------------------------------------------------
# counts_eco_settings.tcl    Settings of the receive counter change
# ------------------------------------------------------------------------------

# Release 1.5 changes the routed layout of release 1.4 on its spare cells. The
# stage refuses any other start.
set counts_base_sha256 02ee0d0086ddf6b3bb0980a08f6e5a79f2d5ae65f7090e9a55237b1ae9f9c01a

# Records of the spare cells that releases 1.3 and 1.4 took. Those of release
# 1.2 drive its eco_* nets, which the stage finds by their connections.
set counts_earlier_records {build/reset/9_reset.gates build/assert/9_assert.gates}

# ==============================================================================
# Receive FIFOs
# ==============================================================================

# Link half of each port: the register that marks an own link reset, and the
# two state registers of its handshake. Registers that reset to 1 are held
# inverted in flops that reset to 0, so own_reset_seen and state[0] are read
# through the inverter on their outputs.
set counts_ports {0 1 2}
set counts_fifo           {u_core.g_port[%d].u_rx_fifo}
set counts_reset_seen     {u_link_bridge.own_reset_seen$_DFFE_PN1P_}
set counts_state_high     {u_link_bridge.state[1]$_DFF_PN0_}
set counts_state_low      {u_link_bridge.state[0]$_DFF_PN1_}

# Ends that the own-clear term may reach: the counter registers and the
# counter clock gate of the same port
set counts_term_ends {malformed_gray* dropped_gray* u_count_gate.u_cell}

# The old term's driver, a NAND beside the handshake registers, can lie far
# from the counters. Its wire to a spare pair counts twice, so the pair stands
# near the driver and the state registers, and the inverter drives the long
# wire. A pair that lengthens the wire by more than the detour is refused.
set counts_driver_weight 2.0
set counts_detour_um     300.0

# ==============================================================================
# Nets
# ==============================================================================

# Nets of the change are named apart from those of releases 1.2 to 1.4.
set counts_net_prefix eco15_

# The kit's fanout limit, held by every net that the change drives or joins
set counts_max_fanout 8

# Layers of the cells' pins and of the ways into them
set eco_pin_layers {Metal1 Metal2}
