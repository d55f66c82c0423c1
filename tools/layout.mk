# ------------------------------------------------------------------------------
# layout.mk    Place-and-route tool command
# ------------------------------------------------------------------------------

LAYOUT_THREADS ?= 8
LAYOUT         ?= laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# Steps that need the tool's own commands, sourced by the layout scripts
FLOW_TOOL_HOOKS ?= tools/layout_hooks.tcl
export FLOW_TOOL_HOOKS

# Router steps of the metal-only change
ECO_TOOL_HOOKS ?= tools/eco_hooks.tcl
export ECO_TOOL_HOOKS
