# ------------------------------------------------------------------------------
# eco.mk    Release 1.1 base layout and its metal-only change
# ------------------------------------------------------------------------------

# Included after flow.mk, whose checksum rule it uses, and ahead of route.mk.

# The base layers are those of release 1.1, rebuilt from the files of its
# commit in a checkout of their own, with that commit's own makefiles.
BASE_COMMIT := 63997139d27cc4e4a643b3ad6eea8058655e801f
BASE_DIR    ?= build/base
BASE_SOURCE := $(BASE_DIR)/src
BASE_FLOW   ?= $(BASE_SOURCE)/build/flow

# The placement that the chip is built from, and its final layout
FLOW_PLACED ?= $(BASE_FLOW)/5_place
FLOW_FINAL  ?= $(FLOW_BUILD)/9_eco

# ==============================================================================
# Base
# ==============================================================================

$(BASE_SOURCE)/.commit:
	@git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base commit $(BASE_COMMIT) is not in this checkout"; exit 1; }
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	echo $(BASE_COMMIT) > $@

# The base's own make decides what is out of date there.
.PHONY: base-place base-route base-gds
base-place: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory flow-place

base-route: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory build/flow/banyoles_twc.def

base-gds: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory flow-gds

$(BASE_FLOW)/banyoles_twc.gds: base-gds
	@test -f $@

$(FLOW_PLACED).odb $(FLOW_PLACED).def $(FLOW_PLACED).v: base-place
	@test -f $@

$(BASE_FLOW)/8_finish.odb $(BASE_FLOW)/8_finish.def: base-route
	@test -f $@

# ==============================================================================
# Change
# ==============================================================================

flow_inputs_9_eco := $(flow_common) flow/eco.tcl flow/eco_changes.tsv flow/eco_splice.py \
                     flow/eco_finish.tcl $(FLOW_TOOL_HOOKS) $(BASE_FLOW)/8_finish.odb $(BASE_FLOW)/8_finish.def

$(FLOW_BUILD)/9_eco.sum: $(BASE_FLOW)/8_finish.odb $(BASE_FLOW)/8_finish.def

# Connections and routing of the changed nets, the routed nets spliced into
# the start layout, then the checks and views of the result
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_eco.sum
	FLOW_IN=$(BASE_FLOW)/8_finish FLOW_OUT=$(FLOW_BUILD)/9_eco \
	  $(LAYOUT) -log $(FLOW_BUILD)/9_eco.log flow/eco.tcl > /dev/null
	@grep -E '^(start layout|spare cells used|nets routed again|held nets|nets free)' $(FLOW_BUILD)/9_eco.log
	$(PYTHON) flow/eco_splice.py --edit $(FLOW_BUILD)/9_eco_edit.def --routed $(FLOW_BUILD)/9_eco_routed.def \
	  --nets $(FLOW_BUILD)/9_eco.nets --output $(FLOW_BUILD)/9_eco_spliced.def
	FLOW_DEF=$(FLOW_BUILD)/9_eco_spliced.def FLOW_IN= FLOW_OUT=$(FLOW_BUILD)/9_eco \
	  $(LAYOUT) -log $(FLOW_BUILD)/9_eco_finish.log flow/eco_finish.tcl > /dev/null
	@grep -E '^(setup worst|hold worst)' $(FLOW_BUILD)/9_eco_finish.log

$(FLOW_FINAL).def $(FLOW_FINAL).v $(FLOW_FINAL).spef $(FLOW_BUILD)/9_eco.nets $(FLOW_BUILD)/9_eco.gates: $(FLOW_FINAL).odb
	@test -f $@

.PHONY: flow-eco
flow-eco: $(FLOW_FINAL).odb

# ==============================================================================
# Paths through the change
# ==============================================================================

# Worst setup at slow and hold at fast through each net of the change, before
# and after it, in every mode. Each corner is timed in a session of its own,
# on the flow's extraction with the sign-off's capacitance scale.
ECO_PATHS      := $(FLOW_BUILD)/eco_paths
eco_path_runs  := $(foreach layout,before after,$(foreach mode,func shift bist,\
                    $(foreach corner,slow fast,$(ECO_PATHS)/$(layout)_$(mode)_$(corner).tsv)))
eco_netlist_before := $(BASE_FLOW)/8_finish
eco_netlist_after  := $(FLOW_FINAL)
eco_delay_slow     := max
eco_delay_fast     := min

$(ECO_PATHS)/%.spef: $(FLOW_FINAL).spef $(BASE_FLOW)/8_finish.spef
	@mkdir -p $(@D)
	awk -v scale=$(views_cap_scale_$(word 2,$(subst _, ,$*))) \
	  'NR <= 20 && $$0 == "*C_UNIT 1 PF" { print "*C_UNIT " scale " PF"; found++; next } { print } \
	   END { if (!found) exit 1 }' $(eco_netlist_$(word 1,$(subst _, ,$*))).spef > $@

# layout, mode, corner
define eco_path_run
$(ECO_PATHS)/$(1)_$(2)_$(3).tsv: $(ECO_PATHS)/$(1)_$(3).spef $(FLOW_FINAL).v $(ECO_PATHS)/points.txt \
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
$(ECO_PATHS)/points.txt: $(FLOW_BUILD)/9_eco.gates
	@mkdir -p $(@D)
	awk -F '\t' '$$2 == "buffer" { print "net", $$3; print "net", $$4; next } \
	  { n = split($$5, pins, ","); for (i = 1; i <= n; i++) { print "pin", pins[i]; print "scan", pins[i] } }' \
	  $< > $@

$(ECO_PATHS)/paths.rst: $(eco_path_runs) scripts/eco_paths.py
	$(PYTHON) scripts/eco_paths.py --runs $(ECO_PATHS) --gates $(FLOW_BUILD)/9_eco.gates --output $@

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)/paths.rst
	@cat $<

# ==============================================================================
# Picture
# ==============================================================================

$(FLOW_BUILD)/eco.png: $(FLOW_FINAL).odb $(FLOW_BUILD)/9_eco.gates flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/eco_picture.tcl > $(FLOW_BUILD)/eco_picture.log 2>&1
