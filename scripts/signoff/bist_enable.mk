# ------------------------------------------------------------------------------
# bist_enable.mk    Timing window of A_BIST_EN at every SRAM
# ------------------------------------------------------------------------------

# Included after views.mk and own.mk, whose views, Liberty sets and OWN_DIR it
# uses.

# ==============================================================================
# Inputs and window
# ==============================================================================

BIST_ENABLE_CORNERS      ?= slow fast
BIST_ENABLE_NETLIST      ?= $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v
BIST_ENABLE_SPEF         ?= $(VIEWS_DIR)/spef/$(DESIGN_TOP)_slow_1p08V_125C.spef
BIST_ENABLE_LIBERTY      ?= $(views_liberty_slow) $(views_bondpad_lib)
BIST_ENABLE_LIBERTY_FAST ?= $(views_liberty_fast) $(views_bondpad_lib)
BIST_ENABLE_SDC          ?= constraints/bist.sdc
BIST_ENABLE_DIR          ?= $(OWN_DIR)/bist_enable
BIST_ENABLE_STA          ?= sta -threads $(OWN_THREADS) -no_splash -exit
BIST_ENABLE_CASES_DIR    ?= build/tests/bist_enable

# The fast extraction is found beside the slow one by its corner name
# (banyoles_twc_slow_1p08V_125C.spef, after_slow.spef), so a caller that
# names only BIST_ENABLE_SPEF gets the fast file of the same layout. The check
# stops when no such name follows from it.
bist_enable_fast_name = $(subst slow_1p08V_125C,fast_1p32V_m40C,$(patsubst %_slow.spef,%_fast.spef,$(1)))
BIST_ENABLE_SPEF_FAST ?= $(call bist_enable_fast_name,$(BIST_ENABLE_SPEF))

bist_enable_spef_slow    = $(BIST_ENABLE_SPEF)
bist_enable_spef_fast    = $(BIST_ENABLE_SPEF_FAST)
bist_enable_liberty_slow = $(BIST_ENABLE_LIBERTY)
bist_enable_liberty_fast = $(BIST_ENABLE_LIBERTY_FAST)

# Empty for the derived bounds. A value in ns replaces one, for the cases.
BIST_ENABLE_SETUP_BOUND ?=
BIST_ENABLE_HOLD_BOUND  ?=

BIST_ENABLE_REGISTER    := u_core.u_mbist.bist_enable
BIST_ENABLE_MACROS      := 8

# Neither enable passes a register on its way to the macro pins. The assertion
# a_enable_changes_quietly keeps A_BIST_MEN low in the cycle in which the BIST
# enable changes and in the cycle before, so after a change launched at edge k
# the macro samples A_BIST_MEN high at edge k+2 at the earliest, and last did
# at edge k-1. The kit's Liberty has no arc at A_BIST_EN, so the largest setup
# and hold of A_MEN and A_BIST_MEN at each corner stand in for its own.
BIST_ENABLE_SETUP_CYCLES := 2
BIST_ENABLE_HOLD_CYCLES  := 1

# ==============================================================================
# Check
# ==============================================================================

.PHONY: own-bist-enable bist-enable-cases

# Every corner runs even when an earlier one fails, and the check passes only
# when each corner's log ends in its pass line.
own-bist-enable:
	@test -n "$(BIST_ENABLE_CORNERS)" -a -z "$(filter-out slow fast,$(BIST_ENABLE_CORNERS))" \
	  || { echo "own: BIST_ENABLE_CORNERS '$(BIST_ENABLE_CORNERS)' must list slow, fast or both"; exit 1; }
	@$(if $(filter fast,$(BIST_ENABLE_CORNERS)),test "$(BIST_ENABLE_SPEF_FAST)" != "$(BIST_ENABLE_SPEF)" \
	  || { echo "own: no fast extraction follows from $(BIST_ENABLE_SPEF) and BIST_ENABLE_SPEF_FAST is not set"; exit 1; })
	@$(call own_require,$(BIST_ENABLE_NETLIST) $(BIST_ENABLE_SDC) \
	  $(foreach corner,$(BIST_ENABLE_CORNERS),$(bist_enable_spef_$(corner)) $(bist_enable_liberty_$(corner))))
	@rm -f $(BIST_ENABLE_DIR)/bist_enable.log
	@status=0; \
	$(foreach corner,$(BIST_ENABLE_CORNERS),$(call bist_enable_corner,$(corner))) \
	for corner in $(BIST_ENABLE_CORNERS); do \
	  tail -n 1 $(BIST_ENABLE_DIR)/$$corner/bist_enable.log | grep -qxF "BIST ENABLE PASS" || status=1; \
	done; \
	mkdir -p $(BIST_ENABLE_DIR); \
	if [ $$status -eq 0 ]; then echo "BIST ENABLE PASS"; else echo "BIST ENABLE FAIL"; fi > $(BIST_ENABLE_DIR)/bist_enable.log; \
	cat $(BIST_ENABLE_DIR)/bist_enable.log; test $$status -eq 0

# One corner: arrivals by STA, then the window. $(1) slow or fast
define bist_enable_corner
directory=$(BIST_ENABLE_DIR)/$(1); \
mkdir -p $$directory; \
rm -f $$directory/arrivals.txt $$directory/bist_free.sdc $$directory/bist_free_flat.sdc \
  $$directory/sta.log $$directory/bist_enable.log; \
start=$$(date +%s); \
if BIST_ENABLE_LIBERTY="$(bist_enable_liberty_$(1))" BIST_ENABLE_NETLIST=$(BIST_ENABLE_NETLIST) \
  BIST_ENABLE_TOP=$(DESIGN_TOP) BIST_ENABLE_SPEF=$(bist_enable_spef_$(1)) BIST_ENABLE_SDC=$(BIST_ENABLE_SDC) \
  BIST_ENABLE_REGISTER=$(BIST_ENABLE_REGISTER) BIST_ENABLE_DIR=$$directory \
  $(BIST_ENABLE_STA) scripts/signoff/bist_enable_window.tcl > $$directory/sta.log 2>&1; then \
  echo "own: A_BIST_EN arrivals of $(BIST_ENABLE_NETLIST) at $(1) took $$(( $$(date +%s) - start )) s"; \
  $(PYTHON) scripts/signoff/bist_enable_window.py --corner $(1) --arrivals $$directory/arrivals.txt \
    --sta-log $$directory/sta.log --sdc $$directory/bist_free_flat.sdc \
    --liberty $(bist_enable_liberty_$(1)) --register $(BIST_ENABLE_REGISTER) --macros $(BIST_ENABLE_MACROS) \
    --setup-cycles $(BIST_ENABLE_SETUP_CYCLES) --hold-cycles $(BIST_ENABLE_HOLD_CYCLES) \
    $(if $(BIST_ENABLE_SETUP_BOUND),--setup-bound $(BIST_ENABLE_SETUP_BOUND)) \
    $(if $(BIST_ENABLE_HOLD_BOUND),--hold-bound $(BIST_ENABLE_HOLD_BOUND)) \
    > $$directory/bist_enable.log; \
  cat $$directory/bist_enable.log; \
else \
  tail -20 $$directory/sta.log; echo "own: STA of A_BIST_EN at $(1) failed"; \
  echo "BIST ENABLE FAIL" > $$directory/bist_enable.log; \
fi;
endef

# The check must pass on the views and fail at each corner with a bound moved
# past the worst arrival, or with one macro more expected than the netlist
# holds.
bist-enable-cases:
	sh tests/bist_enable/bist_enable_cases.sh "$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))" \
	  $(BIST_ENABLE_CASES_DIR)
