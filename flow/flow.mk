# ------------------------------------------------------------------------------
# flow.mk    Layout stages from netlist to placed design
# ------------------------------------------------------------------------------

ifeq ($(origin LAYOUT),undefined)
include tools/layout.mk
endif

PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
FLOW_BUILD      ?= build/flow
FLOW_NETLIST    ?= build/synth/banyoles_twc.v
FLOW_SDC        ?= constraints/func.sdc
FLOW_RESOLUTION ?= 2
OPENROAD        ?= openroad
PYTHON          ?= python3

export PDK_ROOT FLOW_HOME FLOW_NETLIST FLOW_SDC FLOW_RESOLUTION

# The placement that the checks below read
FLOW_PLACED     ?= $(FLOW_BUILD)/5_place

# The mode's constraints source the other files of their folder.
flow_common := flow/settings.tcl flow/open.tcl flow/query.tcl $(wildcard $(dir $(FLOW_SDC))*.sdc)

# ==============================================================================
# Stages
# ==============================================================================

# Each stage reruns only when the content of its inputs changes. Its sum file
# is rewritten only then, so its date moves only then. Each make writes its
# own temporary file, so makes that run side by side (make signoff runs
# several) never take each other's.
flow_inputs_1_setup     := $(flow_common) flow/setup.tcl $(FLOW_NETLIST)
flow_inputs_2_floorplan := $(flow_common) flow/floorplan.tcl $(FLOW_BUILD)/1_setup.odb
flow_inputs_3_scan      := $(flow_common) flow/scan.tcl $(FLOW_BUILD)/2_floorplan.odb
flow_inputs_4_grid      := $(flow_common) flow/grid.tcl $(FLOW_BUILD)/3_scan.odb
flow_inputs_5_place     := $(flow_common) flow/place.tcl flow/spares.tcl $(FLOW_BUILD)/4_grid.odb
flow_inputs_6_timing    := $(flow_common) flow/timing.tcl $(FLOW_BUILD)/5_place.odb

$(FLOW_BUILD)/%.sum: flow-force
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; md5sum $(flow_inputs_$*) > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(FLOW_BUILD)/1_setup.sum:     $(FLOW_NETLIST)
$(FLOW_BUILD)/2_floorplan.sum: $(FLOW_BUILD)/1_setup.odb
$(FLOW_BUILD)/3_scan.sum:      $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/4_grid.sum:      $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/5_place.sum:     $(FLOW_BUILD)/4_grid.odb
$(FLOW_BUILD)/6_timing.sum:    $(FLOW_BUILD)/5_place.odb

# stage output, script, input stage
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	FLOW_IN=$(if $(3),$(FLOW_BUILD)/$(3)) FLOW_OUT=$(FLOW_BUILD)/$(1) \
	  $$(LAYOUT) -log $(FLOW_BUILD)/$(1).log flow/$(2).tcl > /dev/null
endef

$(eval $(call flow_stage,1_setup,setup,))
$(eval $(call flow_stage,2_floorplan,floorplan,1_setup))
$(eval $(call flow_stage,3_scan,scan,2_floorplan))
$(eval $(call flow_stage,4_grid,grid,3_scan))
$(eval $(call flow_stage,5_place,place,4_grid))

$(FLOW_BUILD)/6_timing.rpt: $(FLOW_BUILD)/6_timing.sum
	FLOW_IN=$(FLOW_BUILD)/5_place FLOW_OUT=$(FLOW_BUILD)/6_timing \
	  $(LAYOUT) -log $(FLOW_BUILD)/6_timing.log flow/timing.tcl > /dev/null
	@grep -E '^(worst slack|total negative slack)' $(FLOW_BUILD)/6_timing.log

# The netlist for the equivalence check comes with the placed database.
$(FLOW_BUILD)/5_place.v: $(FLOW_BUILD)/5_place.odb
	@test -f $@ || { echo "$@ is missing; remove $< and place again"; exit 1; }

# ==============================================================================
# Gate
# ==============================================================================

# The placed design is checked once for each mode's constraints.
FLOW_MODES      ?= func shift bist
flow_gate_reports := $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/gate_$(mode).rpt)

$(FLOW_BUILD)/gate_%.rpt: $(FLOW_PLACED).odb flow/gate.tcl $(flow_common)
	@mkdir -p $(FLOW_BUILD)
	FLOW_SDC=$(dir $(FLOW_SDC))$*.sdc FLOW_IN=$(FLOW_PLACED) FLOW_OUT=$(FLOW_BUILD)/gate_$* \
	  $(LAYOUT) -log $(FLOW_BUILD)/gate_$*.log flow/gate.tcl > /dev/null

$(FLOW_BUILD)/placed.png: $(FLOW_PLACED).odb flow/picture.tcl
	@mkdir -p $(FLOW_BUILD)
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_PLACED) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: flow-force flow-setup flow-floorplan flow-scan flow-grid flow-place flow-timing \
        flow-picture flow-check flow-gate flow-clean
.DELETE_ON_ERROR:

flow-force:

flow-setup:     $(FLOW_BUILD)/1_setup.odb
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-scan:      $(FLOW_BUILD)/3_scan.odb
flow-grid:      $(FLOW_BUILD)/4_grid.odb
flow-place:     $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/5_place.v
flow-timing:    $(FLOW_BUILD)/6_timing.rpt
flow-picture:   $(FLOW_BUILD)/placed.png

flow-check: $(FLOW_PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_PLACED).def --settings flow/settings.tcl \
	  --spec doc/specification.rst

# Spare cell groups, their ties and their reach over the placed design
.PHONY: flow-spares-check
flow-spares-check: $(FLOW_PLACED).odb
	$(PYTHON) scripts/check_spares.py --def $(FLOW_PLACED).def --settings flow/settings.tcl

flow-gate: $(flow_gate_reports)
	$(PYTHON) scripts/check_flow_gate.py $(flow_gate_reports)

flow-clean:
	rm -f $(FLOW_BUILD)/[1-6]_*.* $(FLOW_BUILD)/gate_*.* $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/picture.log
