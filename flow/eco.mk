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
.PHONY: base-place base-route
base-place: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory flow-place

base-route: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory build/flow/banyoles_twc.def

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

$(FLOW_FINAL).def $(FLOW_FINAL).v $(FLOW_FINAL).spef: $(FLOW_FINAL).odb
	@test -f $@

.PHONY: flow-eco
flow-eco: $(FLOW_FINAL).odb
