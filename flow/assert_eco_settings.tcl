# ------------------------------------------------------------------------------
# assert_eco_settings.tcl    Settings of the reset assertion change
# ------------------------------------------------------------------------------

# Release 1.4 changes the routed layout of release 1.3 on its spare cells. The
# stage refuses any other start.
set assert_base_sha256 9875878d680e0bfe05ea8a394029a237509d181aa412da7eb52d90806687292f

# ==============================================================================
# Clock gates closed by the core reset
# ==============================================================================

# Label and instance of each gate whose enable takes the AND with the core
# reset. The first 30 are listed by their release 1.3 setup slack at GATE,
# least first, so the tightest enables get the nearest spare cells. The last
# three, whose enables the clears reach within 0.2 ns of their setup, follow
# so that the others keep their cells.
set assert_gates {
  channel_b_control  {u_core.u_bank_array.u_channel_b.u_control_gate.u_cell}
  channel_c_control  {u_core.u_bank_array.u_channel_c.u_control_gate.u_cell}
  channel_b_memory_1 {u_core.u_bank_array.u_channel_b.g_bank[1].u_memory_gate.u_cell}
  channel_a_memory_0 {u_core.u_bank_array.u_channel_a.g_bank[0].u_memory_gate.u_cell}
  channel_c_memory_0 {u_core.u_bank_array.u_channel_c.g_bank[0].u_memory_gate.u_cell}
  channel_c_memory_2 {u_core.u_bank_array.u_channel_c.g_bank[2].u_memory_gate.u_cell}
  channel_c_memory_3 {u_core.u_bank_array.u_channel_c.g_bank[3].u_memory_gate.u_cell}
  output_level       {u_core.u_out_fifo.u_level_gate.u_cell}
  channel_b_memory_0 {u_core.u_bank_array.u_channel_b.g_bank[0].u_memory_gate.u_cell}
  channel_c_memory_1 {u_core.u_bank_array.u_channel_c.g_bank[1].u_memory_gate.u_cell}
  channel_a_control  {u_core.u_bank_array.u_channel_a.u_control_gate.u_cell}
  port_1_count_core  {u_core.g_port[1].u_rx_fifo.u_count_core_gate.u_cell}
  channel_a_memory_1 {u_core.u_bank_array.u_channel_a.g_bank[1].u_memory_gate.u_cell}
  port_2_count_core  {u_core.g_port[2].u_rx_fifo.u_count_core_gate.u_cell}
  port_1_valid       {u_core.g_port[1].u_rx_fifo.u_valid_gate.u_cell}
  merger_unit        {u_core.u_hit_merger.u_unit_gate.u_cell}
  port_0_count_core  {u_core.g_port[0].u_rx_fifo.u_count_core_gate.u_cell}
  port_0_valid       {u_core.g_port[0].u_rx_fifo.u_valid_gate.u_cell}
  port_0_head        {u_core.g_port[0].u_rx_fifo.u_head_gate.u_cell}
  port_2_head        {u_core.g_port[2].u_rx_fifo.u_head_gate.u_cell}
  lane_stage1        {u_core.u_correction_lane.u_stage1_gate.u_cell}
  port_2_valid       {u_core.g_port[2].u_rx_fifo.u_valid_gate.u_cell}
  port_0_read        {u_core.g_port[0].u_rx_fifo.u_read_pointer_gate.u_cell}
  port_0_write_sync  {u_core.g_port[0].u_rx_fifo.u_write_sync_gate.u_cell}
  port_1_head        {u_core.g_port[1].u_rx_fifo.u_head_gate.u_cell}
  port_1_read        {u_core.g_port[1].u_rx_fifo.u_read_pointer_gate.u_cell}
  port_2_read        {u_core.g_port[2].u_rx_fifo.u_read_pointer_gate.u_cell}
  port_1_write_sync  {u_core.g_port[1].u_rx_fifo.u_write_sync_gate.u_cell}
  port_2_write_sync  {u_core.g_port[2].u_rx_fifo.u_write_sync_gate.u_cell}
  lane_stage3        {u_core.u_correction_lane.u_stage3_gate.u_cell}
  mailbox_command    {u_core.u_mailbox.u_command_gate.u_cell}
  mailbox_response   {u_core.u_mailbox.u_response_gate.u_cell}
  output_dropped     {u_core.u_out_fifo.u_dropped_gate.u_cell}
}

# The enable wire from the old driver to a spare AND counts this many times
# its length when the AND is chosen.
set assert_driver_weight 2.0

# The old driver of this enable is a small cell with little slack, and no
# group beside it has an AND free, so a spare buffer beside the driver takes
# the wire to the AND.
set assert_buffered_enables {channel_c_control}

# ==============================================================================
# Core reset term
# ==============================================================================

# The core reset net after the test mux and its buffer tree
set assert_core_mux {u_core.u_core_reset.u_bypass.u_cell}

# The term is tapped from the tree no deeper than this many buffers behind
# the test mux, which at slow arrive by about 7.0 ns against the 10.5 ns by
# which a gate enable is required.
set assert_tap_depth 6

# Buffers of the tree strong enough to drive a stub of the term as well, the
# stubs that each of their nets may take, and the longest stub
set assert_tap_cells  {sg13g2_buf_4 sg13g2_buf_8}
set assert_tap_stubs  3
set assert_stub_um    250.0

# Enables within this distance of a branch's first enable share its buffer.
set assert_branch_reach_um 300.0

# ==============================================================================
# Link and ring reset synchronizers
# ==============================================================================

# First stage of each synchronizer, and the test clear net that release 1.3
# built for the second
set assert_domains {
  receive  {u_core.u_receive_reset.u_sync.stage1$_DFF_P_}  eco_receive_test_clear
  transmit {u_core.u_transmit_reset.u_sync.stage1$_DFF_P_} eco_transmit_test_clear
  ring     {u_core.u_ring_reset.u_sync.stage1$_DFF_P_}     eco_ring_test_clear
}

# Output data registers, whose clear moves to the transmit test clear
set assert_data_register {u_core.u_link_tx.out_data[%d]$_DFF_PN0_}
set assert_data_width    24

# ==============================================================================
# Nets
# ==============================================================================

# Nets of the change are named apart from those of releases 1.2 and 1.3.
set assert_net_prefix eco14_

# The kit's fanout limit, held by every net that the change drives or joins
set assert_max_fanout 8

# A buffer of a group drives at most this length of a net of the change.
set assert_hop_um 800.0

# Layers of the cells' pins and of the ways into them
set eco_pin_layers {Metal1 Metal2}
