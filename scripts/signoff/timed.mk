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
TIMED_RUNS      ?= scan bist reset traffic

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

.SECONDARY: $(foreach corner,slow fast,$(foreach mode,$(timed_modes), \
              $(TIMED_DIR)/sdf/$(corner)_$(mode).sdf $(TIMED_DIR)/sdf/$(corner)_$(mode)_timer.sdf))

# First synchronizer stages, found by their crossing in mode func
$(TIMED_DIR)/listed.txt: scripts/timed/listed.tcl
	@$(call own_require,$(TIMED_NETLIST) $(TIMED_SDC_DIR)/func.sdc)
	@mkdir -p $(@D)
	LISTED_LIBERTY="$(views_liberty_slow) $(views_bondpad_lib)" LISTED_NETLIST=$(TIMED_NETLIST) \
	  LISTED_TOP=$(DESIGN_TOP) LISTED_SDC=$(TIMED_SDC_DIR)/func.sdc LISTED_OUT=$@ \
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
TIMED_scan_FILES    := tests/timed/scan_timed_tb.sv
TIMED_scan_ARGS      = +flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(TIMED_NETLIST))
TIMED_scan_PASS     := SCAN TIMED PASS
TIMED_scan_COMPARE  := SCAN CAPTURE

TIMED_bist_TOP      := bist_timed_tb
TIMED_bist_SCOPE    := bist_timed_tb.dut
TIMED_bist_MODE     := bist
TIMED_bist_FILES    := tests/timed/bist_timed_tb.sv
TIMED_bist_ARGS      = $$($(PYTHON) tests/timed/bist_enable_limits.py $(timed_sdf) $(timed_values_$(timed_corner)))
TIMED_bist_PASS     := BIST TIMED PASS

TIMED_reset_TOP     := reset_timed_tb
TIMED_reset_SCOPE   := reset_timed_tb.dut
TIMED_reset_MODE    := func
TIMED_reset_FILES   := tests/timed/reset_timed_tb.sv
TIMED_reset_ARGS    :=
TIMED_reset_PASS    := RESET TIMED PASS

TIMED_traffic_TOP   := banyoles_twc_tb
TIMED_traffic_SCOPE := banyoles_twc_tb.dut
TIMED_traffic_MODE  := func
TIMED_traffic_FILES :=
TIMED_traffic_ARGS  := +test=full_load
TIMED_traffic_PASS  := PASS

$(foreach run,$(TIMED_RUNS),$(foreach corner,slow fast,$(eval \
  own-timed-$(run)-$(corner): $(TIMED_DIR)/sdf/$(corner)_$(TIMED_$(run)_MODE).sdf $(TIMED_DIR)/listed.txt)))

timed_run    = $(word 1,$(subst -, ,$*))
timed_corner = $(word 2,$(subst -, ,$*))
timed_sdf    = $(TIMED_DIR)/sdf/$(timed_corner)_$(TIMED_$(timed_run)_MODE).sdf

# A run passes when its bench ends in its pass line, its capture matches the
# run without delays where it has one, and every delay-file entry and timing
# check is accounted for.
own-timed-%:
	@$(call own_require,$(TIMED_NETLIST) $(TIMED_$(timed_run)_FILES))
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
	  --sdf $(timed_sdf) --netlist $(TIMED_NETLIST) --listed $(TIMED_DIR)/listed.txt \
	  --scope $(TIMED_$(timed_run)_SCOPE) > $(TIMED_DIR)/$*/judge.log || ok=0; \
	cat $(TIMED_DIR)/$*/judge.log; \
	if [ -n "$(TIMED_$(timed_run)_COMPARE)" ]; then \
	  $(call sim_netlist,$(TIMED_$(timed_run)_TOP),$(TIMED_$(timed_run)_FILES) $(TIMED_NETLIST) $(own_models),$(TIMED_$(timed_run)_ARGS)) \
	    > $(TIMED_DIR)/$*/zero_delay.log 2>&1 || { echo "own: the run without delays failed"; ok=0; }; \
	  grep "^$(TIMED_$(timed_run)_COMPARE)" $(TIMED_DIR)/$*/zero_delay.log > $(TIMED_DIR)/$*/expected.txt; \
	  grep "^$(TIMED_$(timed_run)_COMPARE)" $(TIMED_DIR)/$*/sim.log > $(TIMED_DIR)/$*/seen.txt; \
	  if test -s $(TIMED_DIR)/$*/expected.txt && cmp -s $(TIMED_DIR)/$*/expected.txt $(TIMED_DIR)/$*/seen.txt; then \
	    echo "own: $$(wc -l < $(TIMED_DIR)/$*/seen.txt) $(TIMED_$(timed_run)_COMPARE) lines equal the run without delays"; \
	  else echo "own: $(TIMED_$(timed_run)_COMPARE) lines differ from the run without delays, or are missing"; ok=0; fi; \
	fi; \
	if [ $$ok -eq 1 ]; then echo "TIMED $* PASS" > $(TIMED_DIR)/$*/verdict; else echo "TIMED $* FAIL" > $(TIMED_DIR)/$*/verdict; fi; \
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
	done; done; \
	test $$status -eq 0 && echo "own: every timed run passed" || { echo "own: a timed run failed"; exit 1; }
