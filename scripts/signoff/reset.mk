# ------------------------------------------------------------------------------
# reset.mk    Own checks of the reset change of release 1.3
# ------------------------------------------------------------------------------

# Included after views.mk and own.mk, whose views, Liberty sets and OWN_DIR it
# uses. The tests hold only on the patched RTL, so they live in the patched
# copy of the sources.

RESET_COPY      ?= build/reset/src
RESET_SEEDS     ?= 100
RESET_BENCH_SEEDS ?= 3
RESET_STA       ?= sta -threads $(OWN_THREADS) -no_splash -exit

# The copy holds no views, so the runners take the bond pad's model from here.
export BONDPAD_MODEL := $(CURDIR)/views/bondpad_70x70.v

# ==============================================================================
# Random start and four-state start on the netlist
# ==============================================================================

.PHONY: own-reset-start own-reset-x own-reset-transfer own-reset-clear own-reset-start-frozen

own-reset-start:
	@$(call own_require,$(OWN_NETLIST) $(RESET_COPY)/tests/gate/reset_start.sh)
	@mkdir -p $(OWN_DIR)
	sh $(RESET_COPY)/tests/gate/reset_start.sh $(OWN_NETLIST) $(OWN_DIR)/reset_start $(RESET_SEEDS)

own-reset-x:
	@$(call own_require,$(OWN_NETLIST) $(RESET_COPY)/tests/gate/reset_x.sh)
	@mkdir -p $(OWN_DIR)
	sh $(RESET_COPY)/tests/gate/reset_x.sh $(OWN_NETLIST) $(OWN_DIR)/reset_x

# ==============================================================================
# Resets in every cycle of a transfer, on the RTL
# ==============================================================================

# The runner takes the file list of the frozen design description and finds
# each file in the patched copy, which holds the same files.
own-reset-transfer:
	@$(call own_require,$(RESET_COPY)/tb/reset_transfer.sh)
	@mkdir -p $(OWN_DIR)
	DESIGN_JSON=$(CURDIR)/design.json sh $(RESET_COPY)/tb/reset_transfer.sh $(OWN_DIR)/reset_transfer \
	  $(RESET_BENCH_SEEDS)

# ==============================================================================
# Hold at the SRAM pins after the core reset
# ==============================================================================

# The core reset register clears the BIST engine, the merger and the update
# engine through the reset pins on the edge after which the SRAMs sample their
# last accesses. Every SRAM pin must keep its hold on that edge, and A_BIST_EN,
# which has no check of its own, must change after the enables' hold.
RESET_CLEAR_REGISTER := u_core.u_core_reset.reset_n_q$$_DFF_P_
RESET_CLEAR_FREE     := u_core.u_mbist.bist_enable
RESET_CLEAR_SDC      ?= $(RESET_COPY)/constraints/bist.sdc
RESET_CLEAR_MARGIN   ?= 0
RESET_CLEAR_SETUP    ?=

own-reset-clear: $(foreach corner,slow fast,$(OWN_DIR)/reset_clear_$(corner).rpt)
	@for corner in slow fast; do \
	  tail -n 1 $(OWN_DIR)/reset_clear_$$corner.rpt; \
	  awk -v margin=$(RESET_CLEAR_MARGIN) '/^checked/ { found = 1; if ($$12 != "0" || $$17 + 0 < margin) bad = 1 } \
	    /^next edges/ && "$(RESET_CLEAR_SETUP)" != "" { next_found = 1; \
	      if (NF != 21 || $$3 + 0 == 0 || $$10 + 0 == 0 || $$18 != "0" || $$8 + 0 < margin || $$16 + 0 < margin) bad = 1 } \
	    END { exit !(found && !bad && ("$(RESET_CLEAR_SETUP)" == "" || next_found)) }' $(OWN_DIR)/reset_clear_$$corner.rpt \
	    || { echo "own: hold after the core reset misses at $$corner"; exit 1; }; \
	done
	@echo "own: every SRAM pin keeps its hold after the core reset at slow and fast"

reset_clear_corner_slow := slow_1p08V_125C
reset_clear_corner_fast := fast_1p32V_m40C
RESET_CLEAR_SPEF_slow   ?= $(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(reset_clear_corner_slow).spef
RESET_CLEAR_SPEF_fast   ?= $(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(reset_clear_corner_fast).spef

$(OWN_DIR)/reset_clear_%.rpt: FORCE
	@$(call own_require,$(OWN_NETLIST) $(RESET_CLEAR_SPEF_$*) $(RESET_CLEAR_SDC))
	@mkdir -p $(OWN_DIR)
	@rm -f $@
	CLEAR_LIBERTY="$(views_liberty_$*) $(views_bondpad_lib)" CLEAR_NETLIST=$(OWN_NETLIST) CLEAR_TOP=$(DESIGN_TOP) \
	  CLEAR_SDC=$(RESET_CLEAR_SDC) CLEAR_SPEF=$(RESET_CLEAR_SPEF_$*) \
	  CLEAR_REGISTER='$(RESET_CLEAR_REGISTER)' CLEAR_FREE_REGISTER=$(RESET_CLEAR_FREE) CLEAR_OUT=$@ \
	  CLEAR_SETUP=$(RESET_CLEAR_SETUP) \
	  $(RESET_STA) scripts/signoff/reset_clear.tcl > $(OWN_DIR)/reset_clear_$*.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/reset_clear_$*.log; exit 1; }
	@test -s $@

.PHONY: FORCE
FORCE:

# ==============================================================================
# Landing tests
# ==============================================================================

# The flow's extraction of the change at each corner, with the sign-off's
# capacitance scale, for the landing tests, which build no views
RESET_TEST_DIR := build/tests/reset

$(RESET_TEST_DIR)/9_reset_%.spef: $(RESET_FINAL).spef
	@mkdir -p $(@D)
	awk -v scale=$(views_cap_scale_$*) \
	  'NR <= 20 && $$0 == "*C_UNIT 1 PF" { print "*C_UNIT " scale " PF"; found++; next } { print } \
	   END { if (!found) exit 1 }' $< > $@

reset-transfer: $(RESET_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-transfer OWN_DIR=$(RESET_TEST_DIR) RESET_BENCH_SEEDS=2

# The random start and the four-state start must pass on the synthesized
# netlist of release 1.3 and fail on that of release 1.2.
reset-start-cases: $(RESET_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(RESET_COPY)/.applied
	sh tests/reset/reset_start_cases.sh $(RESET_COPY)/tests/gate $(RESET_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(RESET_TEST_DIR)/start_cases

reset-x-cases: $(RESET_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(RESET_COPY)/.applied
	sh tests/reset/reset_x_cases.sh $(RESET_COPY)/tests/gate $(RESET_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(RESET_TEST_DIR)/x_cases

reset-start-final: $(RESET_FINAL).v $(RESET_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-start OWN_NETLIST=$(RESET_FINAL).v OWN_DIR=$(RESET_TEST_DIR)/final \
	  RESET_SEEDS=3

reset-x-final: $(RESET_FINAL).v $(RESET_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-x OWN_NETLIST=$(RESET_FINAL).v OWN_DIR=$(RESET_TEST_DIR)/final

# The hold check must pass on the final netlist and fail with a margin of
# 5 ns asked for.
reset-clear-cases: $(RESET_FINAL).v $(RESET_TEST_DIR)/9_reset_slow.spef $(RESET_TEST_DIR)/9_reset_fast.spef
	@$(MAKE) --no-print-directory own-reset-clear OWN_NETLIST=$(RESET_FINAL).v OWN_DIR=$(RESET_TEST_DIR)/clear \
	  RESET_CLEAR_SPEF_slow=$(RESET_TEST_DIR)/9_reset_slow.spef RESET_CLEAR_SPEF_fast=$(RESET_TEST_DIR)/9_reset_fast.spef
	@if $(MAKE) --no-print-directory own-reset-clear OWN_NETLIST=$(RESET_FINAL).v OWN_DIR=$(RESET_TEST_DIR)/clear_bad \
	    RESET_CLEAR_SPEF_slow=$(RESET_TEST_DIR)/9_reset_slow.spef RESET_CLEAR_SPEF_fast=$(RESET_TEST_DIR)/9_reset_fast.spef \
	    RESET_CLEAR_MARGIN=5 > $(RESET_TEST_DIR)/clear_bad.log 2>&1; then \
	  echo "reset-clear-cases: the check passed with a margin of 5 ns"; exit 1; \
	else \
	  grep -m 1 "own: hold after" $(RESET_TEST_DIR)/clear_bad.log; echo "reset-clear-cases: fails with a margin of 5 ns, as it must"; \
	fi

# Two mutants of the changed reset logic survive the testbench, which never
# starts from an unknown or random state; the own tests must kill both.
reset-mutant-cases: $(RESET_SYNTH_NETLIST) $(RESET_FINAL).v $(RESET_COPY)/.applied
	sh tests/reset/reset_mutant_cases.sh $(RESET_COPY)/tests/gate $(RESET_SYNTH_NETLIST) $(RESET_FINAL).v \
	  $(RESET_TEST_DIR)/mutants

# The random start of release 1.3's test, run on a netlist of release 1.2,
# must fail: the count of failing starts is the defect's figure.
own-reset-start-frozen:
	@$(call own_require,$(OWN_NETLIST) $(RESET_COPY)/tests/gate/reset_start.sh)
	@mkdir -p $(OWN_DIR)
	@if sh $(RESET_COPY)/tests/gate/reset_start.sh $(OWN_NETLIST) $(OWN_DIR)/reset_start_frozen $(RESET_SEEDS) \
	    > $(OWN_DIR)/reset_start_frozen.log 2>&1; then \
	  cat $(OWN_DIR)/reset_start_frozen.log; echo "own: the random start passes on $(OWN_NETLIST)"; exit 1; \
	fi
	@grep -E '^(core|link|ring|all) ' $(OWN_DIR)/reset_start_frozen.log
	@grep -qE '^(core|link|ring|all) +[0-9]+ pass +[1-9]' $(OWN_DIR)/reset_start_frozen.log \
	  || { tail -5 $(OWN_DIR)/reset_start_frozen.log; echo "own: the random start could not run"; exit 1; }
	@echo "own: the random start fails on $(OWN_NETLIST), as the defect EC-16 gives"

# ==============================================================================
# Landing tests of release 1.4
# ==============================================================================

# The same tests on the reset assertion change, with its patched copy's tests.
# The random start of release 1.4 must fail on release 1.3, whose link and
# ring domains enter reset one edge early, and its four-state start on
# release 1.2.
ASSERT_COPY     ?= build/assert/src
ASSERT_TEST_DIR := build/tests/assert

$(ASSERT_TEST_DIR)/9_assert_%.spef: $(ASSERT_FINAL).spef
	@mkdir -p $(@D)
	awk -v scale=$(views_cap_scale_$*) \
	  'NR <= 20 && $$0 == "*C_UNIT 1 PF" { print "*C_UNIT " scale " PF"; found++; next } { print } \
	   END { if (!found) exit 1 }' $< > $@

.PHONY: reset-transfer-assert reset-start-cases-assert reset-x-cases-assert reset-start-final-assert \
        reset-x-final-assert reset-mutant-cases-assert reset-clear-cases-assert

reset-transfer-assert: $(ASSERT_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-transfer OWN_DIR=$(ASSERT_TEST_DIR) RESET_COPY=$(ASSERT_COPY) \
	  RESET_BENCH_SEEDS=2

reset-start-cases-assert: $(ASSERT_SYNTH_NETLIST) $(RESET_SYNTH_NETLIST) $(ASSERT_COPY)/.applied
	sh tests/reset/reset_start_cases.sh $(ASSERT_COPY)/tests/gate $(ASSERT_SYNTH_NETLIST) $(RESET_SYNTH_NETLIST) \
	  $(ASSERT_TEST_DIR)/start_cases

reset-x-cases-assert: $(ASSERT_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ASSERT_COPY)/.applied
	sh tests/reset/reset_x_cases.sh $(ASSERT_COPY)/tests/gate $(ASSERT_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(ASSERT_TEST_DIR)/x_cases

reset-start-final-assert: $(ASSERT_FINAL).v $(ASSERT_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-start OWN_NETLIST=$(ASSERT_FINAL).v OWN_DIR=$(ASSERT_TEST_DIR)/final \
	  RESET_COPY=$(ASSERT_COPY) RESET_SEEDS=3

reset-x-final-assert: $(ASSERT_FINAL).v $(ASSERT_COPY)/.applied
	@$(MAKE) --no-print-directory own-reset-x OWN_NETLIST=$(ASSERT_FINAL).v OWN_DIR=$(ASSERT_TEST_DIR)/final \
	  RESET_COPY=$(ASSERT_COPY)

# Three mutants of the reset logic survive release 1.4's bench; the own tests
# must kill each on both netlists.
reset-mutant-cases-assert: $(ASSERT_SYNTH_NETLIST) $(ASSERT_FINAL).v $(ASSERT_COPY)/.applied
	sh tests/reset/reset_mutant_cases_assert.sh $(ASSERT_COPY)/tests/gate $(ASSERT_SYNTH_NETLIST) $(ASSERT_FINAL).v \
	  $(ASSERT_TEST_DIR)/mutants

# The SRAM pins after the core reset and the next edges must pass on the
# final netlist and fail with a margin of 5 ns asked for.
reset_clear_assert = $(MAKE) --no-print-directory own-reset-clear OWN_NETLIST=$(ASSERT_FINAL).v RESET_COPY=$(ASSERT_COPY) \
  RESET_CLEAR_SETUP=yes RESET_CLEAR_SPEF_slow=$(ASSERT_TEST_DIR)/9_assert_slow.spef \
  RESET_CLEAR_SPEF_fast=$(ASSERT_TEST_DIR)/9_assert_fast.spef

reset-clear-cases-assert: $(ASSERT_FINAL).v $(ASSERT_TEST_DIR)/9_assert_slow.spef $(ASSERT_TEST_DIR)/9_assert_fast.spef
	@$(reset_clear_assert) OWN_DIR=$(ASSERT_TEST_DIR)/clear
	@if $(reset_clear_assert) OWN_DIR=$(ASSERT_TEST_DIR)/clear_bad RESET_CLEAR_MARGIN=5 \
	    > $(ASSERT_TEST_DIR)/clear_bad.log 2>&1; then \
	  echo "reset-clear-cases-assert: the check passed with a margin of 5 ns"; exit 1; \
	else \
	  grep -m 1 "own: hold after" $(ASSERT_TEST_DIR)/clear_bad.log; \
	  echo "reset-clear-cases-assert: fails with a margin of 5 ns, as it must"; \
	fi

# ==============================================================================
# Landing tests of release 1.5
# ==============================================================================

# The receive counter change leaves the reset logic of release 1.4 as it was,
# and the bench leaves the same two mutants of it alive, which the own tests
# must kill on release 1.5's netlists too.
COUNTS_COPY     ?= build/counts/src
COUNTS_TEST_DIR := build/tests/counts

.PHONY: reset-mutant-cases-counts

reset-mutant-cases-counts: $(COUNTS_SYNTH_NETLIST) $(COUNTS_FINAL).v $(COUNTS_COPY)/.applied
	HOLD_CELL='sg13g2_nor4_[12]' HOLD_PIN=A sh tests/reset/reset_mutant_cases_assert.sh $(COUNTS_COPY)/tests/gate $(COUNTS_SYNTH_NETLIST) $(COUNTS_FINAL).v \
	  $(COUNTS_TEST_DIR)/mutants
