# ------------------------------------------------------------------------------
# eco_settings.tcl    Settings of the metal-only change
# ------------------------------------------------------------------------------

# Release 1.2 changes the routed layout of release 1.1 (run R30) on its spare
# cells, from the change list. The ECO stage refuses any other start.
set eco_table       flow/eco_changes.tsv
set eco_base_sha256 e1379059999ded8badf3ded33e2417739a05d24063c7c3f1b4f640b06e3f3d15

# A group's buffer taps the nearest leaf of the scan_en tree that has fewer
# loads than the cells' fanout limit. Repair built the tree of inverter pairs
# as well, so only a net that feeds a test enable pin is taken as a leaf.
set eco_tree_cells  {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set eco_tap_fanout  8

# Layers of the cells' pins and of the ways into them
set eco_pin_layers  {Metal1 Metal2}
