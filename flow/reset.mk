# ------------------------------------------------------------------------------
# reset.mk    Reset change of release 1.3
# ------------------------------------------------------------------------------

# Included after eco.mk, whose copy script, splice and finish it shares.

# Release 1.3 starts from the routed database of release 1.2. Its RTL,
# constraint and test changes are patches applied after those of release 1.2.
RESET_BUILD   ?= build/reset
RESET_SOURCE  := $(RESET_BUILD)/src
RESET_FINAL   ?= $(RESET_BUILD)/9_reset
RESET_PATCHES := $(ECO_PATCHES) $(filter-out $(ECO_PATCHES),$(sort $(wildcard eco/0[4-8]_*.patch)))
RESET_DESIGN  ?= $(RESET_SOURCE)/design.json
RESET_SDC     := $(RESET_SOURCE)/constraints/func.sdc
reset_start   := $(ECO_FINAL)

# ==============================================================================
# Patched sources
# ==============================================================================

$(RESET_SOURCE)/.applied: $(eco_source_files) $(RESET_PATCHES) scripts/eco_copy.sh
	sh scripts/eco_copy.sh $(RESET_SOURCE) $(RESET_PATCHES)

.PHONY: reset-source
reset-source: $(RESET_SOURCE)/.applied

# ==============================================================================
# Change
# ==============================================================================

flow_inputs_9_reset := $(flow_common) flow/reset_eco.tcl flow/reset_eco_settings.tcl flow/eco_splice.py \
                       flow/eco_finish.tcl $(ECO_TOOL_HOOKS) $(reset_start).odb $(reset_start).def

$(RESET_BUILD)/9_reset.sum: flow-force $(reset_start).odb $(RESET_SOURCE)/.applied
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; md5sum $(flow_inputs_9_reset) $(wildcard $(RESET_SOURCE)/constraints/*.sdc) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# Connections and routing of the changed nets, the routed nets spliced into
# the start layout, then the checks and views of the result, all timed by the
# patched constraints
$(RESET_FINAL).odb: $(RESET_BUILD)/9_reset.sum
	FLOW_SDC=$(RESET_SDC) FLOW_IN=$(reset_start) FLOW_OUT=$(RESET_FINAL) \
	  $(LAYOUT) -log $(RESET_FINAL).log flow/reset_eco.tcl > /dev/null
	@grep -E '^(start layout|spare|quiesce|nets routed again|held nets|nets free)' $(RESET_FINAL).log
	$(PYTHON) flow/eco_splice.py --edit $(RESET_FINAL)_edit.def --routed $(RESET_FINAL)_routed.def \
	  --nets $(RESET_FINAL).nets --output $(RESET_FINAL)_spliced.def
	FLOW_SDC=$(RESET_SDC) FLOW_DEF=$(RESET_FINAL)_spliced.def FLOW_IN= FLOW_OUT=$(RESET_FINAL) \
	  $(LAYOUT) -log $(RESET_FINAL)_finish.log flow/eco_finish.tcl > /dev/null
	@grep -E '^(setup worst|hold worst)' $(RESET_FINAL)_finish.log

$(RESET_FINAL).def $(RESET_FINAL).v $(RESET_FINAL).spef $(RESET_FINAL).nets $(RESET_FINAL).gates: $(RESET_FINAL).odb
	@test -f $@

$(RESET_BUILD)/$(DESIGN_TOP).def: $(RESET_FINAL).odb
	cp $(RESET_FINAL).def $@

$(eval $(call gds_rules,$(RESET_BUILD)))

.PHONY: flow-reset reset-gds
flow-reset: $(RESET_FINAL).odb
reset-gds:  $(RESET_BUILD)/$(DESIGN_TOP).def $(RESET_BUILD)/$(DESIGN_TOP).gds

# ==============================================================================
# Picture
# ==============================================================================

$(RESET_BUILD)/eco.png: $(RESET_FINAL).odb $(RESET_FINAL).gates flow/reset_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(RESET_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/reset_picture.tcl > $(RESET_BUILD)/eco_picture.log 2>&1
