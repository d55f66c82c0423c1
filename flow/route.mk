# ------------------------------------------------------------------------------
# route.mk    Layout stages from placed design to GDS
# ------------------------------------------------------------------------------

# Included after flow.mk, whose checksum rule and flow_stage it uses.

# The layout that the views, pictures and checks read, and its folder
FLOW_FINAL   ?= $(FLOW_BUILD)/8_finish
FINAL_BUILD  ?= $(patsubst %/,%,$(dir $(FLOW_FINAL)))

KLAYOUT      ?= klayout
DESIGN_TOP   ?= banyoles_twc
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  := $(KIT_KLAYOUT)/tech/scripts
KIT_REFS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# ==============================================================================
# Stages
# ==============================================================================

flow_inputs_6_cts    := $(flow_common) flow/cts.tcl flow/trees.tcl $(FLOW_BUILD)/5_place.odb
flow_inputs_6_shift  := $(flow_common) flow/shift.tcl $(FLOW_BUILD)/6_cts.odb
flow_inputs_7_route  := $(flow_common) flow/route.tcl flow/trees.tcl $(FLOW_TOOL_HOOKS) $(FLOW_BUILD)/6_shift.odb
flow_inputs_7_hold   := $(flow_common) flow/hold.tcl $(FLOW_BUILD)/7_route.odb
flow_inputs_8_finish := $(flow_common) flow/finish.tcl $(FLOW_BUILD)/7_hold.odb

$(FLOW_BUILD)/6_cts.sum:    $(FLOW_BUILD)/5_place.odb
$(FLOW_BUILD)/6_shift.sum:  $(FLOW_BUILD)/6_cts.odb
$(FLOW_BUILD)/7_route.sum:  $(FLOW_BUILD)/6_shift.odb
$(FLOW_BUILD)/7_hold.sum:   $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/8_finish.sum: $(FLOW_BUILD)/7_hold.odb

$(eval $(call flow_stage,6_cts,cts,5_place))
$(eval $(call flow_stage,7_route,route,6_shift))

# Hold repair of scan shift, timed by its own constraints
$(FLOW_BUILD)/6_shift.odb: $(FLOW_BUILD)/6_shift.sum
	FLOW_SDC=$(dir $(FLOW_SDC))shift.sdc FLOW_IN=$(FLOW_BUILD)/6_cts FLOW_OUT=$(FLOW_BUILD)/6_shift \
	  $(LAYOUT) -log $(FLOW_BUILD)/6_shift.log flow/shift.tcl > /dev/null

# Hold repair of scan shift again, on the routed design
$(FLOW_BUILD)/7_hold.odb: $(FLOW_BUILD)/7_hold.sum
	FLOW_SDC=$(dir $(FLOW_SDC))shift.sdc FLOW_IN=$(FLOW_BUILD)/7_route FLOW_OUT=$(FLOW_BUILD)/7_hold \
	  $(LAYOUT) -log $(FLOW_BUILD)/7_hold.log flow/hold.tcl > /dev/null
$(eval $(call flow_stage,8_finish,finish,7_hold))

# Insertion delay and skew of each tree, behind the tree and after routing
$(FLOW_BUILD)/6_cts.clocks: $(FLOW_BUILD)/6_cts.odb flow/clocks.tcl
	FLOW_IN=$(FLOW_BUILD)/6_cts FLOW_OUT=$@ \
	  $(LAYOUT) -log $(FLOW_BUILD)/6_cts.clocks.log flow/clocks.tcl > /dev/null

$(FLOW_FINAL).clocks: $(FLOW_FINAL).odb flow/clocks.tcl
	FLOW_IN=$(FLOW_FINAL) FLOW_OUT=$@ FLOW_SPEF=$(FLOW_FINAL).spef \
	  $(LAYOUT) -log $(FLOW_FINAL).clocks.log flow/clocks.tcl > /dev/null

# ==============================================================================
# GDS
# ==============================================================================

gds_lefs  := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REFS)/sg13g2_io/lef/sg13g2_io.lef,$(PLATFORM_DIR)/lef/bondpad_70x70.lef,$(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
gds_cells := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REFS)/sg13g2_io/gds/sg13g2_io.gds,$(PLATFORM_DIR)/gds/bondpad_70x70.gds,$(KIT_REFS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds,$(KIT_REFS)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
kit_env   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

$(FLOW_BUILD)/$(DESIGN_TOP).def: $(FLOW_BUILD)/8_finish.odb
	cp $(FLOW_BUILD)/8_finish.def $@

# Merge, seal ring and fill of the DEF in a folder: $(1) folder
define gds_rules
$(1)/8_merged.gds: $(1)/$(DESIGN_TOP).def flow/gds.py
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$$< -rd lef_files=$$(gds_lefs) \
	  -rd map_file=$$(PLATFORM_DIR)/sg13g2.map -rd gds_files=$$(gds_cells) -rd output=$$@ \
	  > $(1)/8_merged.log 2>&1

# The seal ring spans the die from its origin.
$(1)/8_sealed.gds: $(1)/8_merged.gds
	side=$$$$(awk '/^DIEAREA/ {print $$$$7 / 1000; exit}' $(1)/$(DESIGN_TOP).def); \
	$$(kit_env) $$(KLAYOUT) -n sg13g2 -zz -r $$(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$$$side -rd height=$$$$side -rd input=$$< -rd output=$$@ > $(1)/8_sealed.log 2>&1

# The kit's Activ and GatPoly fill runs for over half an hour on this die, and
# its metal fill leaves the macro column under the local density limit. The
# project's own fill lays those layers, and the kit fills TopMetal1 and TopMetal2.
$(1)/8_filled.gds: $(1)/8_sealed.gds flow/fill.py
	$$(KLAYOUT) -zz -r flow/fill.py -rd input=$$< -rd output=$$@ > $(1)/8_filled.log 2>&1

$(1)/$(DESIGN_TOP).gds: $(1)/8_filled.gds
	$$(kit_env) $$(KLAYOUT) -n sg13g2 -zz -r $$(KIT_SCRIPTS)/filler.py \
	  -rd output_file=$$@ -rd no_activ -rd no_metal $$< > $(1)/8_fill.log 2>&1
endef

$(eval $(call gds_rules,$(FLOW_BUILD)))

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: flow-cts flow-route flow-hold flow-finish flow-clocks flow-gds route-clean

flow-cts:    $(FLOW_BUILD)/6_cts.odb
flow-route:  $(FLOW_BUILD)/7_route.odb
flow-hold:   $(FLOW_BUILD)/7_hold.odb
flow-finish: $(FLOW_BUILD)/8_finish.odb
flow-clocks: $(FLOW_BUILD)/6_cts.clocks $(FLOW_FINAL).clocks
flow-gds:    $(FLOW_BUILD)/$(DESIGN_TOP).def $(FLOW_BUILD)/$(DESIGN_TOP).gds

route-clean:
	rm -f $(FLOW_BUILD)/[6-8]_*.* $(FLOW_BUILD)/$(DESIGN_TOP).def $(FLOW_BUILD)/$(DESIGN_TOP).gds

# Picture of the routed chip
$(FINAL_BUILD)/routed.png: $(FLOW_FINAL).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FINAL_BUILD)/routed_picture.log 2>&1

.PHONY: flow-routed-picture
flow-routed-picture: $(FINAL_BUILD)/routed.png

# Picture of the clock trees of the routed chip
$(FINAL_BUILD)/clock_tree.png: $(FLOW_FINAL).odb flow/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_FINAL) FLOW_OUT=$@ \
	  $(OPENROAD) -no_splash -exit flow/clock_picture.tcl > $(FINAL_BUILD)/clock_picture.log 2>&1
