# ------------------------------------------------------------------------------
# bist_enable.mk    Timing window of A_BIST_EN at every SRAM
# ------------------------------------------------------------------------------

# Included after views.mk and own.mk, whose views, Liberty sets and OWN_DIR it
# uses.

# ==============================================================================
# Inputs and window
# ==============================================================================

BIST_ENABLE_NETLIST     ?= $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v
BIST_ENABLE_SPEF        ?= $(VIEWS_DIR)/spef/$(DESIGN_TOP)_slow_1p08V_125C.spef
BIST_ENABLE_LIBERTY     ?= $(views_liberty_slow) $(views_bondpad_lib)
BIST_ENABLE_SDC         ?= constraints/bist.sdc
BIST_ENABLE_DIR         ?= $(OWN_DIR)/bist_enable
BIST_ENABLE_STA         ?= sta -threads $(OWN_THREADS) -no_splash -exit
BIST_ENABLE_CASES_DIR   ?= build/tests/bist_enable

# Empty for the derived bound. A value in ns replaces it, for the cases.
BIST_ENABLE_SETUP_BOUND ?=

BIST_ENABLE_REGISTER    := u_core.u_mbist.bist_enable
BIST_ENABLE_MACROS      := 8

# Neither enable passes a register on its way to the macro pins. The assertion
# a_enable_changes_quietly keeps A_BIST_MEN low in the cycle in which the BIST
# enable changes and in the cycle before, so after a change launched at edge k
# the macro samples A_BIST_MEN high at edge k+2 at the earliest, and last did
# at edge k-1. The kit's Liberty has no arc at A_BIST_EN, so the largest setup
# and hold of A_MEN and A_BIST_MEN stand in for its own.
BIST_ENABLE_SETUP_CYCLES := 2
BIST_ENABLE_HOLD_CYCLES  := 1

# ==============================================================================
# Check
# ==============================================================================

.PHONY: own-bist-enable bist-enable-cases

own-bist-enable:
	@$(call own_require,$(BIST_ENABLE_NETLIST) $(BIST_ENABLE_SPEF) $(BIST_ENABLE_LIBERTY) $(BIST_ENABLE_SDC))
	@mkdir -p $(BIST_ENABLE_DIR)
	@rm -f $(addprefix $(BIST_ENABLE_DIR)/,arrivals.txt bist_free.sdc bist_free_flat.sdc sta.log bist_enable.log)
	@start=$$(date +%s); \
	BIST_ENABLE_LIBERTY="$(BIST_ENABLE_LIBERTY)" BIST_ENABLE_NETLIST=$(BIST_ENABLE_NETLIST) \
	  BIST_ENABLE_TOP=$(DESIGN_TOP) BIST_ENABLE_SPEF=$(BIST_ENABLE_SPEF) BIST_ENABLE_SDC=$(BIST_ENABLE_SDC) \
	  BIST_ENABLE_REGISTER=$(BIST_ENABLE_REGISTER) BIST_ENABLE_DIR=$(BIST_ENABLE_DIR) \
	  $(BIST_ENABLE_STA) scripts/signoff/bist_enable_window.tcl > $(BIST_ENABLE_DIR)/sta.log 2>&1 \
	  || { tail -20 $(BIST_ENABLE_DIR)/sta.log; echo "own: STA of A_BIST_EN failed"; exit 1; }; \
	echo "own: A_BIST_EN arrivals of $(BIST_ENABLE_NETLIST) took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/signoff/bist_enable_window.py --arrivals $(BIST_ENABLE_DIR)/arrivals.txt \
	  --sta-log $(BIST_ENABLE_DIR)/sta.log --sdc $(BIST_ENABLE_DIR)/bist_free_flat.sdc \
	  --liberty $(BIST_ENABLE_LIBERTY) --register $(BIST_ENABLE_REGISTER) --macros $(BIST_ENABLE_MACROS) \
	  --setup-cycles $(BIST_ENABLE_SETUP_CYCLES) --hold-cycles $(BIST_ENABLE_HOLD_CYCLES) \
	  $(if $(BIST_ENABLE_SETUP_BOUND),--setup-bound $(BIST_ENABLE_SETUP_BOUND)) \
	  > $(BIST_ENABLE_DIR)/bist_enable.log; status=$$?; cat $(BIST_ENABLE_DIR)/bist_enable.log; test $$status -eq 0
	@$(call own_verdict,$(BIST_ENABLE_DIR)/bist_enable.log,BIST ENABLE PASS)

# The check must pass on the views and fail with its bound cut below the worst
# arrival, or with one macro more expected than the netlist holds.
bist-enable-cases:
	sh tests/bist_enable/bist_enable_cases.sh "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  $(BIST_ENABLE_CASES_DIR)
