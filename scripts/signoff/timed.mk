# ------------------------------------------------------------------------------
# timed.mk    Timing-annotated simulations of the final netlist
# ------------------------------------------------------------------------------

# Included after views.mk, own.mk and reset.mk, whose Liberty sets, OWN_DIR,
# OWN_NETLIST, OWN_SIGNOFF_DIR and RESET_COPY it uses. The delay files come
# from the sign-off's own extraction of the final layout, so these checks run
# after the sign-off of release 1.3.

TIMED_DIR       ?= $(OWN_DIR)/timed
TIMED_NETLIST   ?= $(OWN_NETLIST)
TIMED_SDC_DIR   ?= $(RESET_COPY)/constraints
TIMED_SPEF_slow ?= $(OWN_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
TIMED_SPEF_fast ?= $(OWN_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
TIMED_STA       ?= sta -threads $(OWN_THREADS) -no_splash -exit
TIMED_CORNERS   ?= slow fast
TIMED_BENCH     ?= tests/timed
TIMED_OPEN      ?= allowed

# The listed set of each corner: the first stages that listed.tcl finds, or
# in release 1.4 the clear query's set of that corner
TIMED_LISTED_slow ?= $(TIMED_DIR)/listed.txt
TIMED_LISTED_fast ?= $(TIMED_DIR)/listed.txt

# The slow corner's delay file is read at its late values and the fast one's
# at its early values.
timed_values_slow := max
timed_values_fast := min

# ==============================================================================
# Delay files
# ==============================================================================

timed_modes := func bist shift

# The timer's file of one corner and mode: $(1) corner, $(2) mode
define timed_sdf_rule
$(TIMED_DIR)/sdf/$(1)_$(2)_timer.sdf: $(TIMED_SPEF_$(1)) scripts/timed/write_sdf.tcl
	@$$(call own_require,$(TIMED_NETLIST) $(TIMED_SDC_DIR)/$(2).sdc)
	@mkdir -p $$(@D)
	SDF_LIBERTY="$(views_liberty_$(1)) $(views_bondpad_lib)" SDF_NETLIST=$(TIMED_NETLIST) SDF_TOP=$(DESIGN_TOP) \
	  SDF_SDC=$(TIMED_SDC_DIR)/$(2).sdc SDF_SPEF=$(TIMED_SPEF_$(1)) SDF_OUT=$$@ \
	  $(TIMED_STA) scripts/timed/write_sdf.tcl > $(TIMED_DIR)/sdf/$(1)_$(2)_timer.log 2>&1 \
	  || { tail -20 $(TIMED_DIR)/sdf/$(1)_$(2)_timer.log; echo "own: delay file $(1) $(2) failed"; exit 1; }
endef

$(foreach corner,slow fast,$(foreach mode,$(timed_modes),$(eval $(call timed_sdf_rule,$(corner),$(mode)))))

# Fitted to the SRAM model
$(TIMED_DIR)/sdf/%.sdf: $(TIMED_DIR)/sdf/%_timer.sdf scripts/timed/sdf_prepare.py
	$(PYTHON) scripts/timed/sdf_prepare.py --mode $(lastword $(subst _, ,$*)) $< $@

.SECONDARY: $(foreach corner,slow fast,$(TIMED_DIR)/sdf/$(corner)_func_board.sdf $(foreach mode,$(timed_modes), \
              $(TIMED_DIR)/sdf/$(corner)_$(mode).sdf $(TIMED_DIR)/sdf/$(corner)_$(mode)_timer.sdf))

# First synchronizer stages, found by their crossing in mode func
$(TIMED_DIR)/listed.txt: $(TIMED_SPEF_slow) scripts/timed/listed.tcl
	@$(call own_require,$(TIMED_NETLIST) $(TIMED_SDC_DIR)/func.sdc)
	@mkdir -p $(@D)
	LISTED_LIBERTY="$(views_liberty_slow) $(views_bondpad_lib)" LISTED_NETLIST=$(TIMED_NETLIST) \
	  LISTED_TOP=$(DESIGN_TOP) LISTED_SDC=$(TIMED_SDC_DIR)/func.sdc LISTED_SPEF=$(TIMED_SPEF_slow) LISTED_OUT=$@ \
	  $(TIMED_STA) scripts/timed/listed.tcl > $(TIMED_DIR)/listed.log 2>&1 \
	  || { tail -20 $(TIMED_DIR)/listed.log; echo "own: listed stages failed"; exit 1; }
	@tail -n 1 $(TIMED_DIR)/listed.log

# ==============================================================================
# Runs
# ==============================================================================

# Each run: its top, the chip's instance, the mode of its delay file, its files,
# plusargs and pass line. The scan run's capture is also compared with the
# same bench on the same netlist without delays.
TIMED_scan_TOP      := scan_timed_tb
TIMED_scan_SCOPE    := scan_timed_tb.dut
TIMED_scan_MODE     := shift
TIMED_scan_FILES    := $(TIMED_BENCH)/scan_timed_tb.sv
TIMED_scan_ARGS      = +flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(TIMED_NETLIST))
TIMED_scan_PASS     := SCAN TIMED PASS
TIMED_scan_COMPARE  := SCAN CAPTURE

TIMED_bist_TOP      := bist_timed_tb
TIMED_bist_SCOPE    := bist_timed_tb.dut
TIMED_bist_MODE     := bist
TIMED_bist_FILES    := $(TIMED_BENCH)/bist_timed_tb.sv
TIMED_bist_ARGS      = $$($(PYTHON) tests/timed/bist_enable_limits.py $(timed_sdf) $(timed_values_$(timed_corner)))
TIMED_bist_PASS     := BIST TIMED PASS

# The reset cases of one bench. Each starts from unknown values at every flop,
# latch and SRAM word. Release 1.4 adds a core reset in a march and one whose
# fall puts an update's first write at e1, and its link and ring domains enter
# reset one edge later.
timed_reset_cases ?= all core link ring window4 window8 phases
TIMED_RESET_ARGS  ?=

$(foreach case,$(timed_reset_cases),$(eval TIMED_reset_$(case)_TOP   := reset_timed_tb))
$(foreach case,$(timed_reset_cases),$(eval TIMED_reset_$(case)_SCOPE := reset_timed_tb.dut))
$(foreach case,$(timed_reset_cases),$(eval TIMED_reset_$(case)_MODE  := func))
$(foreach case,$(timed_reset_cases),$(eval TIMED_reset_$(case)_FILES := \
  $(RESET_COPY)/model/twc_reference_pkg.sv $(TIMED_BENCH)/reset_timed_tb.sv))
$(foreach case,$(timed_reset_cases),$(eval TIMED_reset_$(case)_PASS  := RESET TIMED PASS))

TIMED_reset_all_ARGS         := +case=all +seed=1 $(TIMED_RESET_ARGS)
TIMED_reset_core_ARGS        := +case=core +seed=1 $(TIMED_RESET_ARGS)
TIMED_reset_link_ARGS        := +case=link +seed=1 $(TIMED_RESET_ARGS)
TIMED_reset_ring_ARGS        := +case=ring +seed=1 $(TIMED_RESET_ARGS)
TIMED_reset_window4_ARGS     := +case=window +core_offset=4.0 +seed=3 $(TIMED_RESET_ARGS)
TIMED_reset_window8_ARGS     := +case=window +core_offset=8.0 +seed=3 $(TIMED_RESET_ARGS)
TIMED_reset_phases_ARGS      := +case=phases +rounds=9 +seed=2 $(TIMED_RESET_ARGS)
TIMED_reset_march_ARGS        = +case=march +seed=1 $(TIMED_RESET_ARGS) $(TIMED_bist_ARGS)
TIMED_reset_first_write_ARGS := +case=first_write +seed=1 $(TIMED_RESET_ARGS)

# The release testbench's full_load run, wrapped to time its outputs, on a
# delay file whose port wires carry the board delay that places core_rst_n
# inside its window. Checks are judged from the first fall of the reset pins
# at 300 ns, before which the chip holds no defined state.
TIMED_traffic_TOP   := traffic_top
TIMED_traffic_SCOPE := traffic_top.bench.dut
TIMED_traffic_MODE  := func_board
TIMED_traffic_FILES  = $(addprefix +incdir+,$(timed_bench_inc)) $(timed_bench_files) $(TIMED_BENCH)/traffic_top.sv
TIMED_traffic_ARGS  := +test=full_load
TIMED_traffic_PASS  := BENCH PASS
TIMED_traffic_FROM  := 300

timed_bench_json  = $(RESET_COPY)/design.json
timed_bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(timed_bench_json))
timed_bench_inc   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["inc"]))' $(timed_bench_json))

$(TIMED_DIR)/sdf/%_func_board.sdf: $(TIMED_DIR)/sdf/%_func.sdf tests/timed/traffic_board_delay.py
	$(PYTHON) tests/timed/traffic_board_delay.py $< $@ --sdc $(TIMED_SDC_DIR)/ports.sdc \
	  --drive 'hit*=2.0' --drive 'ring_in=20.0' --drive 'core_rst_n=1.0,3.07'

TIMED_RUNS := scan bist $(addprefix reset_,$(timed_reset_cases)) traffic

$(foreach run,$(TIMED_RUNS),$(foreach corner,slow fast,$(eval \
  own-timed-$(run)-$(corner): $(TIMED_DIR)/sdf/$(corner)_$(TIMED_$(run)_MODE).sdf $(TIMED_LISTED_$(corner)))))

timed_run    = $(word 1,$(subst -, ,$*))
timed_corner = $(word 2,$(subst -, ,$*))
timed_sdf    = $(TIMED_DIR)/sdf/$(timed_corner)_$(TIMED_$(timed_run)_MODE).sdf

# A run passes when its bench ends in its pass line, its capture matches the
# run without delays where it has one, and every delay-file entry and timing
# check is accounted for. A run whose only other checks fired at the endpoints
# of the open findings TS-1 and TS-2 ends OPEN, which does not pass.
own-timed-%:
	@$(call own_require,$(TIMED_NETLIST) $(filter-out +incdir+%,$(TIMED_$(timed_run)_FILES)))
	@rm -rf $(TIMED_DIR)/$*; mkdir -p $(TIMED_DIR)/$*
	@start=$$(date +%s); \
	$(call sim_timed,$(TIMED_$(timed_run)_TOP),$(TIMED_$(timed_run)_FILES) $(TIMED_NETLIST) $(own_models),$(TIMED_$(timed_run)_ARGS),$(TIMED_$(timed_run)_SCOPE),$(timed_sdf),$(timed_values_$(timed_corner)),$(TIMED_DIR)/$*/checks.tsv) \
	  > $(TIMED_DIR)/$*/sim.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(TIMED_DIR)/$*/seconds; \
	echo "own: timed $(timed_run) run at $(timed_corner) took $$(cat $(TIMED_DIR)/$*/seconds) s, exit $$status"; \
	grep -E '^(ERROR|FATAL)|TIMED (PASS|FAIL)' $(TIMED_DIR)/$*/sim.log | head -20; \
	ok=1; test $$status -eq 0 || ok=0; \
	tail -n 5 $(TIMED_DIR)/$*/sim.log | grep -qF "$(TIMED_$(timed_run)_PASS)" || { echo "own: no \"$(TIMED_$(timed_run)_PASS)\""; ok=0; }; \
	$(PYTHON) tools/timed_check.py --name $* --log $(TIMED_DIR)/$*/sim.log --report $(TIMED_DIR)/$*/checks.tsv \
	  --sdf $(timed_sdf) --netlist $(TIMED_NETLIST) --listed $(TIMED_LISTED_$(timed_corner)) \
	  --scope $(TIMED_$(timed_run)_SCOPE) --from-ns $(or $(TIMED_$(timed_run)_FROM),0) \
	  > $(TIMED_DIR)/$*/judge.log || ok=0; \
	cat $(TIMED_DIR)/$*/judge.log; \
	tail -n 1 $(TIMED_DIR)/$*/judge.log | grep -q ' OPEN$$' && open=1 || open=0; \
	if [ -n "$(TIMED_$(timed_run)_COMPARE)" ]; then \
	  $(call sim_netlist,$(TIMED_$(timed_run)_TOP),$(TIMED_$(timed_run)_FILES) $(TIMED_NETLIST) $(own_models),$(TIMED_$(timed_run)_ARGS)) \
	    > $(TIMED_DIR)/$*/zero_delay.log 2>&1 || { echo "own: the run without delays failed"; ok=0; }; \
	  grep "^$(TIMED_$(timed_run)_COMPARE)" $(TIMED_DIR)/$*/zero_delay.log > $(TIMED_DIR)/$*/expected.txt; \
	  grep "^$(TIMED_$(timed_run)_COMPARE)" $(TIMED_DIR)/$*/sim.log > $(TIMED_DIR)/$*/seen.txt; \
	  if test -s $(TIMED_DIR)/$*/expected.txt && cmp -s $(TIMED_DIR)/$*/expected.txt $(TIMED_DIR)/$*/seen.txt; then \
	    echo "own: $$(wc -l < $(TIMED_DIR)/$*/seen.txt) $(TIMED_$(timed_run)_COMPARE) lines equal the run without delays"; \
	  else echo "own: $(TIMED_$(timed_run)_COMPARE) lines differ from the run without delays, or are missing"; ok=0; fi; \
	fi; \
	if [ $$ok -eq 0 ]; then verdict=FAIL; elif [ $$open -eq 1 ]; then verdict=OPEN; else verdict=PASS; fi; \
	echo "TIMED $* $$verdict" > $(TIMED_DIR)/$*/verdict; \
	cat $(TIMED_DIR)/$*/verdict; test $$ok -eq 1

# Every run at both corners, three at a time, then the table of results
TIMED_JOBS ?= 3

own-timed:
	@status=0; $(MAKE) --no-print-directory -k -j $(TIMED_JOBS) \
	  $(foreach run,$(TIMED_RUNS),$(foreach corner,$(TIMED_CORNERS),own-timed-$(run)-$(corner))) || status=1; \
	for run in $(TIMED_RUNS); do for corner in $(TIMED_CORNERS); do \
	  dir=$(TIMED_DIR)/$$run-$$corner; \
	  printf "timed %-8s %-5s %-5s %5s s  %s listed firings\n" $$run $$corner \
	    "$$(cut -d' ' -f3 $$dir/verdict 2>/dev/null || echo none)" "$$(cat $$dir/seconds 2>/dev/null)" \
	    "$$(grep -o ', [0-9]* at listed' $$dir/judge.log 2>/dev/null | grep -o '[0-9]*' || echo -)"; \
	  grep ': open TS-' $$dir/judge.log 2>/dev/null | sed 's/^/    /'; \
	done; done; \
	test $$status -eq 0 || { echo "own: a timed run failed"; exit 1; }; \
	open=$$(cat $(foreach run,$(TIMED_RUNS),$(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/$(run)-$(corner)/verdict)) | grep -c ' OPEN$$'); \
	if [ $$open -eq 0 ]; then echo "own: every timed run passed"; \
	elif [ "$(TIMED_OPEN)" = allowed ]; then \
	  echo "own: $$open timed runs are OPEN on the findings TS-1 and TS-2 and do not pass; every other run passed"; \
	else echo "own: $$open timed runs are OPEN, and this release allows none"; exit 1; fi

# ==============================================================================
# Failing cases
# ==============================================================================

# Each kind of run must fail on a bad input: a scan flop's clock made 1.5 ns
# late at fast, A_BIST_EN limits raised past the real margin, core_rst_n moved
# inside its hold window at fast, and core_clk cut to 6.9 ns at slow.
TIMED_CASE_FLOP := u_core.u_bank_array.u_channel_b.g_bank[0].capture_row[4]$$_DFF_PN0_

$(TIMED_DIR)/sdf/%_shift_late.sdf: $(TIMED_DIR)/sdf/%_shift.sdf tests/timed/sdf_move_clock.py
	$(PYTHON) tests/timed/sdf_move_clock.py $< $@ '$(TIMED_CASE_FLOP)' 1.5

$(foreach item,TOP SCOPE FILES PASS COMPARE,$(eval TIMED_scan_late_$(item) = $$(TIMED_scan_$(item))))
TIMED_scan_late_MODE  := shift_late
TIMED_scan_late_ARGS   = $(TIMED_scan_ARGS)

$(foreach item,TOP SCOPE FILES PASS MODE,$(eval TIMED_bist_limits_$(item) = $$(TIMED_bist_$(item))))
TIMED_bist_limits_ARGS = +setup_coef2=20.0 +hold_param1=12.0 $(TIMED_bist_ARGS)

$(foreach item,TOP SCOPE FILES PASS MODE,$(eval TIMED_reset_hold_$(item) = $$(TIMED_reset_window4_$(item))))
TIMED_reset_hold_ARGS := +case=window +core_offset=0.1 +seed=3

$(foreach item,TOP SCOPE FILES PASS MODE FROM,$(eval TIMED_traffic_period_$(item) = $$(TIMED_traffic_$(item))))
TIMED_traffic_period_ARGS := $(TIMED_traffic_ARGS) +period_ns=6.9

timed_cases := scan_late-fast bist_limits-slow reset_hold-fast traffic_period-slow

$(foreach case,$(timed_cases),$(eval own-timed-$(case): \
  $(TIMED_DIR)/sdf/$(word 2,$(subst -, ,$(case)))_$(TIMED_$(word 1,$(subst -, ,$(case)))_MODE).sdf \
  $(TIMED_LISTED_$(word 2,$(subst -, ,$(case))))))

.SECONDARY: $(TIMED_DIR)/sdf/fast_shift_late.sdf

own-timed-cases:
	@status=0; $(MAKE) --no-print-directory -k -j $(TIMED_JOBS) $(addprefix own-timed-,$(timed_cases)) \
	  > $(TIMED_DIR)/cases.log 2>&1; \
	for case in $(timed_cases); do \
	  verdict=$$(cut -d' ' -f3 $(TIMED_DIR)/$$case/verdict 2>/dev/null); \
	  if [ "$$verdict" = FAIL ]; then echo "case $$case: PASS (fails as it must)"; \
	    grep -hE '^ERROR|TIMED FAIL|fired at|missing|differ' $(TIMED_DIR)/$$case/sim.log $(TIMED_DIR)/$$case/judge.log \
	      2>/dev/null | head -4 | sed 's/^/    /'; \
	  else echo "case $$case: FAIL (verdict $${verdict:-none})"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "TIMED CASES PASS" || { echo "TIMED CASES FAIL"; exit 1; }

# The run check must pass a good run, leave one with an open finding OPEN, and
# fail on an unlisted check, an unapplied entry, a count that disagrees with
# the report, or a missing annotation summary.
timed-check-cases:
	$(PYTHON) tools/timed_check.py --cases build/tests/timed_check
