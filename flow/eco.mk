# ------------------------------------------------------------------------------
# eco.mk    Metal-only change of release 1.2
# ------------------------------------------------------------------------------

# Included after flow.mk and route.mk, whose checksum and GDS rules it uses.

# Release 1.1 is built in FLOW_BUILD from this checkout's own files. The
# change lives apart from it: its RTL and test changes as patches in eco/,
# applied to a copy of the sources, and its layout as a stage on the routed
# database of release 1.1.
ECO_BUILD   ?= build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_FINAL   ?= $(ECO_BUILD)/9_eco
ECO_PATCHES := eco/01_rtl_sram_enables_low_in_shift.patch eco/02_bench_banks_kept_through_shift.patch \
               eco/03_scan_sram_enables_in_shift.patch
ECO_DESIGN  ?= $(ECO_SOURCE)/design.json
eco_start   := $(FLOW_BUILD)/8_finish

# ==============================================================================
# Patched sources
# ==============================================================================

eco_source_files := $(shell find rtl tb model constraints tests/gate tests/timed -type f) design.json

$(ECO_SOURCE)/.applied: $(eco_source_files) $(ECO_PATCHES) scripts/eco_copy.sh
	sh scripts/eco_copy.sh $(ECO_SOURCE) $(ECO_PATCHES)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/.applied

# ==============================================================================
# Change
# ==============================================================================

flow_inputs_9_eco := $(flow_common) flow/eco.tcl flow/eco_settings.tcl flow/eco_changes.tsv flow/eco_splice.py \
                     flow/eco_finish.tcl $(ECO_TOOL_HOOKS) $(eco_start).odb $(eco_start).def

$(ECO_BUILD)/9_eco.sum: flow-force $(eco_start).odb
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; md5sum $(flow_inputs_9_eco) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# Connections and routing of the changed nets, the routed nets spliced into
# the start layout, then the checks and views of the result
$(ECO_FINAL).odb: $(ECO_BUILD)/9_eco.sum
	FLOW_IN=$(eco_start) FLOW_OUT=$(ECO_FINAL) \
	  $(LAYOUT) -log $(ECO_FINAL).log flow/eco.tcl > /dev/null
	@grep -E '^(start layout|spare cells used|nets routed again|held nets|nets free)' $(ECO_FINAL).log
	$(PYTHON) flow/eco_splice.py --edit $(ECO_FINAL)_edit.def --routed $(ECO_FINAL)_routed.def \
	  --nets $(ECO_FINAL).nets --output $(ECO_FINAL)_spliced.def
	FLOW_DEF=$(ECO_FINAL)_spliced.def FLOW_IN= FLOW_OUT=$(ECO_FINAL) \
	  $(LAYOUT) -log $(ECO_FINAL)_finish.log flow/eco_finish.tcl > /dev/null
	@grep -E '^(setup worst|hold worst)' $(ECO_FINAL)_finish.log

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL).nets $(ECO_FINAL).gates: $(ECO_FINAL).odb
	@test -f $@

$(ECO_BUILD)/$(DESIGN_TOP).def: $(ECO_FINAL).odb
	cp $(ECO_FINAL).def $@

$(eval $(call gds_rules,$(ECO_BUILD)))

.PHONY: flow-eco eco-gds
flow-eco: $(ECO_FINAL).odb
eco-gds:  $(ECO_BUILD)/$(DESIGN_TOP).def $(ECO_BUILD)/$(DESIGN_TOP).gds

# ==============================================================================
# Paths through the change
# ==============================================================================

# Worst setup at slow and hold at fast through each net of the change, before
# and after it, in every mode. Each corner is timed in a session of its own,
# on the flow's extraction with the sign-off's capacitance scale.
ECO_PATHS      := $(ECO_BUILD)/eco_paths
eco_path_runs  := $(foreach layout,before after,$(foreach mode,func shift bist,\
                    $(foreach corner,slow fast,$(ECO_PATHS)/$(layout)_$(mode)_$(corner).tsv)))
eco_netlist_before := $(eco_start)
eco_netlist_after  := $(ECO_FINAL)
eco_delay_slow     := max
eco_delay_fast     := min

$(ECO_PATHS)/%.spef: $(ECO_FINAL).spef $(eco_start).spef
	@mkdir -p $(@D)
	awk -v scale=$(views_cap_scale_$(word 2,$(subst _, ,$*))) \
	  'NR <= 20 && $$0 == "*C_UNIT 1 PF" { print "*C_UNIT " scale " PF"; found++; next } { print } \
	   END { if (!found) exit 1 }' $(eco_netlist_$(word 1,$(subst _, ,$*))).spef > $@

# layout, mode, corner
define eco_path_run
$(ECO_PATHS)/$(1)_$(2)_$(3).tsv: $(ECO_PATHS)/$(1)_$(3).spef $(ECO_FINAL).v $(ECO_PATHS)/points.txt \
                                 scripts/eco_paths.tcl
	rm -f $$@
	PATHS_LIBERTY="$$(views_liberty_$(3)) $$(views_bondpad_lib)" PATHS_NETLIST=$(eco_netlist_$(1)).v \
	  PATHS_SDC=$(dir $(FLOW_SDC))$(2).sdc PATHS_SPEF=$$< PATHS_DELAY=$(eco_delay_$(3)) \
	  PATHS_POINTS=$(ECO_PATHS)/points.txt PATHS_OUT=$$@ \
	  $$(STA) scripts/eco_paths.tcl > $(ECO_PATHS)/$(1)_$(2)_$(3).log 2>&1
	@test -s $$@
endef

$(foreach layout,before after,$(foreach mode,func shift bist,$(foreach corner,slow fast,\
  $(eval $(call eco_path_run,$(layout),$(mode),$(corner))))))

# Nets through which, and macro pins to which, the paths are timed
$(ECO_PATHS)/points.txt: $(ECO_FINAL).gates
	@mkdir -p $(@D)
	awk -F '\t' '$$2 == "buffer" { print "net", $$3; print "net", $$4; next } \
	  { n = split($$5, pins, ","); for (i = 1; i <= n; i++) { print "pin", pins[i]; print "scan", pins[i] } }' \
	  $< > $@

$(ECO_PATHS)/paths.rst: $(eco_path_runs) scripts/eco_paths.py
	$(PYTHON) scripts/eco_paths.py --runs $(ECO_PATHS) --gates $(ECO_FINAL).gates --output $@

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)/paths.rst
	@cat $<

# ==============================================================================
# Picture
# ==============================================================================

$(ECO_BUILD)/eco.png: $(ECO_FINAL).odb $(ECO_FINAL).gates flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(ECO_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/eco_picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1

# ==============================================================================
# Own check of the change
# ==============================================================================

# Every path through the change keeps positive slack, at both corners and in
# every mode.
.PHONY: own-eco-paths
own-eco-paths: $(eco_path_runs) scripts/eco_paths.py
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/eco_paths.py --runs $(ECO_PATHS) --gates $(ECO_FINAL).gates --output $(OWN_DIR)/eco_paths.rst
	@echo "own: every path through the change has positive slack ($(OWN_DIR)/eco_paths.rst)"
