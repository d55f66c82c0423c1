# ------------------------------------------------------------------------------
# views.mk    Hand-off views and pad map of the routed chip
# ------------------------------------------------------------------------------

# Included after flow.mk and route.mk, whose FINAL_BUILD, FLOW_SDC, LAYOUT,
# DESIGN_TOP and kit paths it uses, and after the change whose patched
# constraints VIEWS_SDC_DIR names.

VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
STA           ?= sta -threads $(VIEWS_THREADS) -no_splash -exit
PAD_MAP_DOC   ?= doc/pad_map.rst

views_in      := $(FLOW_FINAL)
views_kit     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
views_macros  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
views_modes   := func shift bist
views_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The constraints that signed off the final layout, by default the flow's
VIEWS_SDC_DIR ?= $(dir $(FLOW_SDC))
views_sdc_dir := $(VIEWS_SDC_DIR)

# The kit's one calibrated rule set, which the flow and timing sign-off use
views_rules   := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Corner of a file name such as lib/banyoles_twc_slow_1p08V_125C.lib
views_key = $(firstword $(subst _, ,$(1)))

# ==============================================================================
# Corners
# ==============================================================================

views_liberty_slow := $(views_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(views_kit)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(foreach macro,$(views_macros),$(views_kit)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
views_liberty_typ  := $(views_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(views_kit)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                      $(foreach macro,$(views_macros),$(views_kit)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
views_liberty_fast := $(views_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(views_kit)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                      $(foreach macro,$(views_macros),$(views_kit)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Timing sign-off reads the one nominal extraction at every corner, with its
# capacitance unit raised at slow and lowered at fast. The models are timed
# on the same parasitics.
views_cap_scale_slow := 1.12
views_cap_scale_typ  := 1
views_cap_scale_fast := 0.88

# ==============================================================================
# Views
# ==============================================================================

views_abstract := $(VIEWS_DIR)/lef/$(DESIGN_TOP).lef \
                  $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v \
                  $(VIEWS_DIR)/verilog/$(DESIGN_TOP)_physical.v

views_targets  := $(VIEWS_DIR)/gds/$(DESIGN_TOP).gds \
                  $(views_abstract) \
                  $(VIEWS_DIR)/spef/$(DESIGN_TOP).spef \
                  $(foreach corner,$(views_corners),$(VIEWS_DIR)/spef/$(DESIGN_TOP)_$(corner).spef) \
                  $(foreach corner,$(views_corners),$(VIEWS_DIR)/lib/$(DESIGN_TOP)_$(corner).lib) \
                  $(foreach mode,$(views_modes),$(VIEWS_DIR)/sdc/$(mode).sdc)

$(VIEWS_DIR)/gds/$(DESIGN_TOP).gds: $(FINAL_BUILD)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(views_abstract) &: $(views_in).odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/verilog
	FLOW_IN=$(views_in) VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYOUT) -log $(VIEWS_DIR)/views.log flow/views.tcl > /dev/null

# Each mode as signed off, read on the final netlist and written back flat
$(VIEWS_DIR)/sdc/%.sdc: $(views_sdc_dir)%.sdc $(wildcard $(views_sdc_dir)*.sdc) $(views_in).odb flow/views_sdc.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(views_in) VIEWS_SDC=$< FLOW_OUT=$@ \
	  $(LAYOUT) -log $(VIEWS_DIR)/sdc/$*.log flow/views_sdc.tcl > /dev/null

$(VIEWS_DIR)/spef/$(DESIGN_TOP).spef: $(views_in).odb flow/views_spef.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(views_in) VIEWS_RULES=$(views_rules) FLOW_OUT=$@ \
	  $(LAYOUT) -log $(VIEWS_DIR)/spef/$(DESIGN_TOP).log flow/views_spef.tcl > /dev/null

# The corner's parasitics differ only in the capacitance unit of the header.
$(VIEWS_DIR)/work/$(DESIGN_TOP)_%.spef: $(VIEWS_DIR)/spef/$(DESIGN_TOP).spef
	@mkdir -p $(@D)
	awk -v scale=$(views_cap_scale_$(call views_key,$*)) \
	  'NR <= 20 && $$0 == "*C_UNIT 1 PF" { print "*C_UNIT " scale " PF"; found++; next } { print } \
	   END { exit found != 1 }' $< > $@

# Each corner's parasitics are handed off as sign-off reads them.
$(VIEWS_DIR)/spef/$(DESIGN_TOP)_%.spef: $(VIEWS_DIR)/work/$(DESIGN_TOP)_%.spef
	cp $< $@

$(VIEWS_DIR)/work/func_model.sdc: $(VIEWS_DIR)/sdc/func.sdc scripts/views/sdc_filter.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/sdc_filter.py $< $@ --drop set_driving_cell

# One corner's libraries in each session
$(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib: $(views_in).odb $(VIEWS_DIR)/work/func_model.sdc \
                                      $(VIEWS_DIR)/work/$(DESIGN_TOP)_%.spef flow/views_liberty.tcl
	@mkdir -p $(@D)
	FLOW_IN=$(views_in) VIEWS_LIBERTY="$(views_liberty_$(call views_key,$*))" \
	  VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/work/$(DESIGN_TOP)_$*.spef \
	  VIEWS_LIBRARY=$(DESIGN_TOP)_$* FLOW_OUT=$@ \
	  $(LAYOUT) -log $(VIEWS_DIR)/lib/$*.log flow/views_liberty.tcl > /dev/null

# ==============================================================================
# Checks
# ==============================================================================

# The models are compared with flat timing at the slow, typical and fast
# corners. Their tables interpolate between characterized slews and loads,
# which moved slack by up to 0.03 ns on run R15.
VIEWS_MODEL_TOLERANCE ?= 0.05
views_check_corners   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_bondpad_lib     := views/bondpad_70x70.lib

views_checks := $(VIEWS_DIR)/checks/lef.rpt \
                $(foreach corner,$(views_check_corners),$(VIEWS_DIR)/checks/liberty_$(corner).rpt)

# Each corner's parasitics and the port tables stay for a look after the run.
.SECONDARY: $(foreach corner,$(views_corners),$(VIEWS_DIR)/work/$(DESIGN_TOP)_$(corner).spef) \
            $(foreach corner,$(views_check_corners),$(foreach table,flat model,$(VIEWS_DIR)/checks/$(table)_$(corner).txt) \
              $(VIEWS_DIR)/checks/model_top_$(corner).v)

# A report is kept only when its check passes.
views_report = rm -f $@; $(1) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(VIEWS_DIR)/checks/lef.rpt: $(VIEWS_DIR)/lef/$(DESIGN_TOP).lef $(FINAL_BUILD)/$(DESIGN_TOP).def scripts/views/check_lef.py
	@mkdir -p $(@D)
	@$(call views_report,$(PYTHON) scripts/views/check_lef.py --lef $< --def $(FINAL_BUILD)/$(DESIGN_TOP).def)

$(VIEWS_DIR)/checks/func_ports.sdc: $(VIEWS_DIR)/sdc/func.sdc scripts/views/sdc_filter.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/sdc_filter.py $< $@ --drop set_driving_cell --drop current_design --ports-only

$(VIEWS_DIR)/checks/model_top_%.v: $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v $(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib \
                                   scripts/views/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/model_wrapper.py --netlist $< --liberty $(VIEWS_DIR)/lib/$(DESIGN_TOP)_$*.lib \
	  --cell $(DESIGN_TOP) --top $(DESIGN_TOP)_model --output $@

# Flat timing of the netlist and parasitics views, with the kit's libraries
$(VIEWS_DIR)/checks/flat_%.txt: $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v $(VIEWS_DIR)/work/func_model.sdc \
                                $(VIEWS_DIR)/work/$(DESIGN_TOP)_%.spef scripts/views/port_slacks.tcl
	@mkdir -p $(@D)
	rm -f $@
	VIEWS_LIBERTY="$(views_liberty_$(call views_key,$*)) $(views_bondpad_lib)" VIEWS_NETLIST=$< \
	  VIEWS_TOP=$(DESIGN_TOP) VIEWS_SDC=$(VIEWS_DIR)/work/func_model.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/work/$(DESIGN_TOP)_$*.spef VIEWS_OUT=$@ \
	  $(STA) scripts/views/port_slacks.tcl > $(VIEWS_DIR)/checks/flat_$*.log 2>&1

# The same ports through the model alone
$(VIEWS_DIR)/checks/model_%.txt: $(VIEWS_DIR)/checks/model_top_%.v $(VIEWS_DIR)/lib/$(DESIGN_TOP)_%.lib \
                                 $(VIEWS_DIR)/checks/func_ports.sdc scripts/views/port_slacks.tcl
	rm -f $@
	VIEWS_LIBERTY=$(VIEWS_DIR)/lib/$(DESIGN_TOP)_$*.lib VIEWS_NETLIST=$< VIEWS_TOP=$(DESIGN_TOP)_model \
	  VIEWS_SDC=$(VIEWS_DIR)/checks/func_ports.sdc VIEWS_SPEF= VIEWS_OUT=$@ \
	  $(STA) scripts/views/port_slacks.tcl > $(VIEWS_DIR)/checks/model_$*.log 2>&1

$(VIEWS_DIR)/checks/liberty_%.rpt: $(VIEWS_DIR)/checks/flat_%.txt $(VIEWS_DIR)/checks/model_%.txt \
                                   scripts/views/compare_slacks.py
	@$(call views_report,$(PYTHON) scripts/views/compare_slacks.py --flat $< --model $(VIEWS_DIR)/checks/model_$*.txt \
	  --sdc $(VIEWS_DIR)/work/func_model.sdc --tolerance $(VIEWS_MODEL_TOLERANCE) --corner $*)

# ==============================================================================
# Pad map
# ==============================================================================

$(VIEWS_DIR)/pad_map.rst: $(FINAL_BUILD)/$(DESIGN_TOP).def $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v scripts/pad_map.py
	$(PYTHON) scripts/pad_map.py --def $(FINAL_BUILD)/$(DESIGN_TOP).def --netlist $(VIEWS_DIR)/verilog/$(DESIGN_TOP).v \
	  --lef $(views_kit)/sg13g2_io/lef/sg13g2_io.lef --top $(DESIGN_TOP) --output $@

# Pads and scan chains stand from placement on, so the landing tests compare
# the placed design with the committed map as well.
$(VIEWS_DIR)/placed/pad_map.rst: $(FLOW_PLACED).def $(FLOW_PLACED).v scripts/pad_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pad_map.py --def $(FLOW_PLACED).def --netlist $(FLOW_PLACED).v \
	  --lef $(views_kit)/sg13g2_io/lef/sg13g2_io.lef --top $(DESIGN_TOP) --output $@

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: views views-check pad-map pad-map-check pad-map-check-placed views-clean

views: $(views_targets) views-check

views-check: $(views_checks)

pad-map: $(VIEWS_DIR)/pad_map.rst
	cp $< $(PAD_MAP_DOC)

pad-map-check: $(VIEWS_DIR)/pad_map.rst
	@diff -u $(PAD_MAP_DOC) $< || { echo "$(PAD_MAP_DOC) differs from the layout; run 'make pad-map'"; exit 1; }
	@echo "$(PAD_MAP_DOC) matches the layout"

pad-map-check-placed: $(VIEWS_DIR)/placed/pad_map.rst
	@diff -u $(PAD_MAP_DOC) $< || { echo "$(PAD_MAP_DOC) differs from the placed design"; exit 1; }
	@echo "$(PAD_MAP_DOC) matches the placed design"

views-clean:
	rm -rf $(VIEWS_DIR)
