# ------------------------------------------------------------------------------
# views.tcl    Abstract and netlists of the routed chip
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $::env(FLOW_IN).odb
set views $::env(VIEWS_DIR)

# ==============================================================================
# Abstract
# ==============================================================================

# Obstructions follow the shapes of each layer, grown only to merge them.
# Blocking whole layers instead would cover the supply pins on TopMetal2.
write_abstract_lef $views/lef/$design_top.lef

# ==============================================================================
# Netlists
# ==============================================================================

# Every placed cell, with the supply connections, for LVS and power tools
write_verilog -include_pwr_gnd $views/verilog/${design_top}_physical.v

# Logic only, without corner, filler and pad filler cells, as the flow's own
# final netlist
set physical_cells [concat $corner_cell $io_filler_cells $filler_cells]
write_verilog -remove_cells $physical_cells $views/verilog/$design_top.v
