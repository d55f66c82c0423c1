# ------------------------------------------------------------------------------
# counts.mk    Receive counter change of release 1.5
# ------------------------------------------------------------------------------

# Included after assert.mk, whose copy script, splice and finish it shares.

# Release 1.5 starts from the routed database of release 1.4. Its RTL and
# test changes are patches applied after those of release 1.4.
COUNTS_BUILD   ?= build/counts
COUNTS_SOURCE  := $(COUNTS_BUILD)/src
COUNTS_FINAL   ?= $(COUNTS_BUILD)/9_counts
COUNTS_PATCHES := $(ASSERT_PATCHES) $(filter-out $(ASSERT_PATCHES),$(sort $(wildcard eco/*.patch)))
COUNTS_DESIGN  ?= $(COUNTS_SOURCE)/design.json
COUNTS_SDC     := $(COUNTS_SOURCE)/constraints/func.sdc
counts_start   := $(ASSERT_FINAL)

# ==============================================================================
# Patched sources
# ==============================================================================

$(COUNTS_SOURCE)/.applied: $(eco_source_files) $(COUNTS_PATCHES) scripts/eco_copy.sh
	sh scripts/eco_copy.sh $(COUNTS_SOURCE) $(COUNTS_PATCHES)

.PHONY: counts-source
counts-source: $(COUNTS_SOURCE)/.applied

# The views take their constraints from the copy, whose files make must keep.
$(COUNTS_SOURCE)/constraints/%.sdc: $(COUNTS_SOURCE)/.applied
	@test -f $@

.PRECIOUS: $(COUNTS_SOURCE)/constraints/%.sdc

# ==============================================================================
# Change
# ==============================================================================

# The records of the spare cells that the earlier changes took are inputs too.
flow_inputs_9_counts := $(flow_common) flow/counts_eco.tcl flow/counts_eco_settings.tcl flow/eco_splice.py \
                        flow/eco_finish.tcl $(ECO_TOOL_HOOKS) $(counts_start).odb $(counts_start).def \
                        $(RESET_FINAL).gates $(ASSERT_FINAL).gates

$(COUNTS_BUILD)/9_counts.sum: flow-force $(counts_start).odb $(COUNTS_SOURCE)/.applied
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; md5sum $(flow_inputs_9_counts) $(wildcard $(COUNTS_SOURCE)/constraints/*.sdc) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# Connections and routing of the changed nets, the routed nets spliced into
# the start layout, then the checks and views of the result, all timed by the
# patched constraints
$(COUNTS_FINAL).odb: $(COUNTS_BUILD)/9_counts.sum
	FLOW_SDC=$(COUNTS_SDC) FLOW_IN=$(counts_start) FLOW_OUT=$(COUNTS_FINAL) \
	  $(LAYOUT) -log $(COUNTS_FINAL).log flow/counts_eco.tcl > /dev/null
	@grep -E '^(start layout|spare|port|new term|nets routed again|held nets|nets free)' $(COUNTS_FINAL).log
	$(PYTHON) flow/eco_splice.py --edit $(COUNTS_FINAL)_edit.def --routed $(COUNTS_FINAL)_routed.def \
	  --nets $(COUNTS_FINAL).nets --output $(COUNTS_FINAL)_spliced.def
	FLOW_SDC=$(COUNTS_SDC) FLOW_DEF=$(COUNTS_FINAL)_spliced.def FLOW_IN= FLOW_OUT=$(COUNTS_FINAL) \
	  $(LAYOUT) -log $(COUNTS_FINAL)_finish.log flow/eco_finish.tcl > /dev/null
	@grep -E '^(setup worst|hold worst)' $(COUNTS_FINAL)_finish.log

# The stage writes the record of spare cells and the net list before the
# database, so they are dated after it here, and the checks that read them
# do not run again on every call.
$(COUNTS_FINAL).def $(COUNTS_FINAL).v $(COUNTS_FINAL).spef $(COUNTS_FINAL).nets $(COUNTS_FINAL).gates: \
  $(COUNTS_FINAL).odb
	@test -f $@ && touch -c $@

$(COUNTS_BUILD)/$(DESIGN_TOP).def: $(COUNTS_FINAL).odb
	cp $(COUNTS_FINAL).def $@

$(eval $(call gds_rules,$(COUNTS_BUILD)))

.PHONY: flow-counts counts-gds
flow-counts: $(COUNTS_FINAL).odb
counts-gds:  $(COUNTS_BUILD)/$(DESIGN_TOP).def $(COUNTS_BUILD)/$(DESIGN_TOP).gds

# ==============================================================================
# Picture
# ==============================================================================

$(COUNTS_BUILD)/eco.png: $(COUNTS_FINAL).odb $(COUNTS_FINAL).gates flow/counts_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(COUNTS_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/counts_picture.tcl > $(COUNTS_BUILD)/eco_picture.log 2>&1
