# ------------------------------------------------------------------------------
# assert.mk    Reset assertion change of release 1.4
# ------------------------------------------------------------------------------

# Included after reset.mk, whose copy script, splice and finish it shares.

# Release 1.4 starts from the routed database of release 1.3. Its RTL,
# constraint and test changes are patches applied after those of release 1.3.
ASSERT_BUILD   ?= build/assert
ASSERT_SOURCE  := $(ASSERT_BUILD)/src
ASSERT_FINAL   ?= $(ASSERT_BUILD)/9_assert
ASSERT_PATCHES := $(RESET_PATCHES) $(sort $(wildcard eco/09_*.patch eco/1[0-4]_*.patch))
ASSERT_DESIGN  ?= $(ASSERT_SOURCE)/design.json
ASSERT_SDC     := $(ASSERT_SOURCE)/constraints/func.sdc
assert_start   := $(RESET_FINAL)

# ==============================================================================
# Patched sources
# ==============================================================================

$(ASSERT_SOURCE)/.applied: $(eco_source_files) $(ASSERT_PATCHES) scripts/eco_copy.sh
	sh scripts/eco_copy.sh $(ASSERT_SOURCE) $(ASSERT_PATCHES)

.PHONY: assert-source
assert-source: $(ASSERT_SOURCE)/.applied

# ==============================================================================
# Change
# ==============================================================================

flow_inputs_9_assert := $(flow_common) flow/assert_eco.tcl flow/assert_eco_settings.tcl flow/eco_splice.py \
                        flow/eco_finish.tcl $(ECO_TOOL_HOOKS) $(assert_start).odb $(assert_start).def

$(ASSERT_BUILD)/9_assert.sum: flow-force $(assert_start).odb $(ASSERT_SOURCE)/.applied
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; md5sum $(flow_inputs_9_assert) $(wildcard $(ASSERT_SOURCE)/constraints/*.sdc) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# Connections and routing of the changed nets, the routed nets spliced into
# the start layout, then the checks and views of the result, all timed by the
# patched constraints
$(ASSERT_FINAL).odb: $(ASSERT_BUILD)/9_assert.sum
	FLOW_SDC=$(ASSERT_SDC) FLOW_IN=$(assert_start) FLOW_OUT=$(ASSERT_FINAL) \
	  $(LAYOUT) -log $(ASSERT_FINAL).log flow/assert_eco.tcl > /dev/null
	@grep -E '^(start layout|spare|term|nets routed again|held nets|nets free)' $(ASSERT_FINAL).log
	$(PYTHON) flow/eco_splice.py --edit $(ASSERT_FINAL)_edit.def --routed $(ASSERT_FINAL)_routed.def \
	  --nets $(ASSERT_FINAL).nets --output $(ASSERT_FINAL)_spliced.def
	FLOW_SDC=$(ASSERT_SDC) FLOW_DEF=$(ASSERT_FINAL)_spliced.def FLOW_IN= FLOW_OUT=$(ASSERT_FINAL) \
	  $(LAYOUT) -log $(ASSERT_FINAL)_finish.log flow/eco_finish.tcl > /dev/null
	@grep -E '^(setup worst|hold worst)' $(ASSERT_FINAL)_finish.log

# The stage writes the record of spare cells and the net list before the
# database, so they are dated after it here, and the checks that read them
# do not run again on every call.
$(ASSERT_FINAL).def $(ASSERT_FINAL).v $(ASSERT_FINAL).spef $(ASSERT_FINAL).nets $(ASSERT_FINAL).gates: \
  $(ASSERT_FINAL).odb
	@test -f $@ && touch -c $@

$(ASSERT_BUILD)/$(DESIGN_TOP).def: $(ASSERT_FINAL).odb
	cp $(ASSERT_FINAL).def $@

$(eval $(call gds_rules,$(ASSERT_BUILD)))

.PHONY: flow-assert assert-gds
flow-assert: $(ASSERT_FINAL).odb
assert-gds:  $(ASSERT_BUILD)/$(DESIGN_TOP).def $(ASSERT_BUILD)/$(DESIGN_TOP).gds

# ==============================================================================
# Picture
# ==============================================================================

$(ASSERT_BUILD)/eco.png: $(ASSERT_FINAL).odb $(ASSERT_FINAL).gates flow/assert_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(ASSERT_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/assert_picture.tcl > $(ASSERT_BUILD)/eco_picture.log 2>&1
