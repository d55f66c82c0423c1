# ------------------------------------------------------------------------------
# synthesis.mk    Synthesis (gatesyn) and equivalence (eqcheck) rules
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================

DESIGN_TOP      := banyoles_twc
SYNTH_DIR       := build/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SCRIPT    := tools/synth.tcl
EQUIV_THREADS   := 4
comma           := ,

# The metal-only change is synthesized from its patched copy of the sources,
# as the reference of its final netlist.
ECO_DESIGN      ?= build/eco/src/design.json
ECO_SOURCE_STAMP ?= build/eco/src/.applied
ECO_SYNTH_DIR   := build/eco_synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# So is the reset change of release 1.3.
RESET_DESIGN      ?= build/reset/src/design.json
RESET_SOURCE_STAMP ?= build/reset/src/.applied
RESET_SYNTH_DIR   := build/reset_synth
RESET_SYNTH_NETLIST := $(RESET_SYNTH_DIR)/$(DESIGN_TOP).v

# And the reset assertion change of release 1.4.
ASSERT_DESIGN       ?= build/assert/src/design.json
ASSERT_SOURCE_STAMP ?= build/assert/src/.applied
ASSERT_SYNTH_DIR    := build/assert_synth
ASSERT_SYNTH_NETLIST := $(ASSERT_SYNTH_DIR)/$(DESIGN_TOP).v

# And the receive counter change of release 1.5.
COUNTS_DESIGN       ?= build/counts/src/design.json
COUNTS_SOURCE_STAMP ?= build/counts/src/.applied
COUNTS_SYNTH_DIR    := build/counts_synth
COUNTS_SYNTH_NETLIST := $(COUNTS_SYNTH_DIR)/$(DESIGN_TOP).v

# RTL files of a design description, read when a recipe runs
design_rtl      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SYNTH_SDC       := constraints/synthesis.sdc constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc

KIT_LIBS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY    := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(CURDIR)/views/bondpad_70x70.lib

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
EQUIV_ROOT      = $(realpath build)
EQUIV_CLOCKS    := core_clk link_clk ring_clk
EQUIV_WALL_S    := 3600

# ==============================================================================
# Synthesis
# ==============================================================================

.PHONY: synth eco-synth reset-synth assert-synth counts-synth equivalence equivalence-placed synth-force

synth: $(SYNTH_NETLIST)

eco-synth: $(ECO_SYNTH_NETLIST)

reset-synth: $(RESET_SYNTH_NETLIST)

assert-synth: $(ASSERT_SYNTH_NETLIST)

counts-synth: $(COUNTS_SYNTH_NETLIST)

synth-force:

# Synthesis reruns only when the content of its inputs changes: the sum file
# is rewritten only then, so its date moves only then. Each make writes its
# own temporary file, so makes that run side by side never take each other's.
# $(1) output folder, $(2) design description, $(3) what makes the description
define synth_rules
$(1)/inputs.sum: synth-force $(3)
	@mkdir -p $(1)
	@tmp=$$@.new.$$$$$$$$; md5sum $$(call design_rtl,$(2)) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(2) > $$$$tmp; \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(1)/$(DESIGN_TOP).v: $(1)/inputs.sum
	@mkdir -p $(1)
	SYNTH_DIR=$(1) gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) $$(call design_rtl,$(2)) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
	@sed -n '2,5p' $(1)/results.rpt
endef

$(eval $(call synth_rules,$(SYNTH_DIR),design.json,))
$(eval $(call synth_rules,$(ECO_SYNTH_DIR),$(ECO_DESIGN),$(ECO_SOURCE_STAMP)))
$(eval $(call synth_rules,$(RESET_SYNTH_DIR),$(RESET_DESIGN),$(RESET_SOURCE_STAMP)))
$(eval $(call synth_rules,$(ASSERT_SYNTH_DIR),$(ASSERT_DESIGN),$(ASSERT_SOURCE_STAMP)))
$(eval $(call synth_rules,$(COUNTS_SYNTH_DIR),$(COUNTS_DESIGN),$(COUNTS_SOURCE_STAMP)))

# ==============================================================================
# Equivalence of the synthesized netlist with the RTL
# ==============================================================================

equivalence: $(SYNTH_DIR)/equivalence.pass

# $(1) synthesis folder
define synth_equivalence
$(1)/equivalence.yaml: $(1)/$(DESIGN_TOP).v tools/synthesis.mk
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(1))/reference.v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(1))/$(DESIGN_TOP).v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['$(notdir $(1))/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(notdir $(1))/equivalence.json"; \
	  echo "log_file: $(notdir $(1))/equivalence.log"; \
	} > $$@

$(1)/equivalence.pass: $(1)/equivalence.yaml
	@rm -f $$@
	cd $$(EQUIV_ROOT) && eqcheck --config $(notdir $(1))/equivalence.yaml
	@touch $$@
endef

$(eval $(call synth_equivalence,$(SYNTH_DIR)))
$(eval $(call synth_equivalence,$(ECO_SYNTH_DIR)))
$(eval $(call synth_equivalence,$(RESET_SYNTH_DIR)))
$(eval $(call synth_equivalence,$(ASSERT_SYNTH_DIR)))
$(eval $(call synth_equivalence,$(COUNTS_SYNTH_DIR)))

# ==============================================================================
# Equivalence of the placed netlist with the RTL
# ==============================================================================

# Scan flops, chains and the test enables of inferred clock gates exist only
# in the layout, so scan_en and test_mode are held low. eqcheck compares pad
# cells at their pins, so a constant on a port would stop at its pad. Both
# designs, and the synthesis stages that guide the search, therefore get a
# copy in which these two input pads are written as their Liberty function
# (p2c = pad). Without the stages the search ran for over 30 minutes. The
# copies must lie one folder below build, like the synthesis results.
FLOW_BUILD      ?= build/flow
FLOW_PLACED     ?= $(FLOW_BUILD)/5_place
ECO_BUILD       ?= build/eco
ECO_FINAL       ?= $(ECO_BUILD)/9_eco
RESET_BUILD     ?= build/reset
RESET_FINAL     ?= $(RESET_BUILD)/9_reset
HELD_PORTS      := scan_en test_mode

.PHONY: equivalence-final equivalence-reset

# The placed netlist of release 1.1 against its RTL, and the final netlist of
# the metal-only change against the patched RTL
equivalence-placed: $(FLOW_BUILD)/equivalence.pass
equivalence-final: $(ECO_BUILD)/equivalence_final.pass
equivalence-reset: $(RESET_BUILD)/equivalence_reset.pass

# $(1) results name, $(2) held folder, $(3) netlist without .v, $(4) synthesis folder
define held_equivalence
$(2)/reference_held.v: $(4)/$(DESIGN_TOP).v tools/open_input_pads.py
	@mkdir -p $(2)
	python3 tools/open_input_pads.py $(4)/reference.v $$@ $(HELD_PORTS)

$(2)/$(notdir $(3))_held.v: $(3).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $$< $$@ $(HELD_PORTS)

$(2)/hints_held/ladder.txt: $(4)/$(DESIGN_TOP).v tools/open_input_pads.py
	rm -rf $(2)/hints_held
	mkdir -p $(2)/hints_held
	cp $(4)/hints/*.lec $(2)/hints_held/
	for file in $(4)/hints/*.v; do \
	  python3 tools/open_input_pads.py $$$$file $(2)/hints_held/$$$$(basename $$$$file) $(HELD_PORTS) || exit 1; \
	done
	cp $(4)/hints/ladder.txt $$@

$(2)/$(1).yaml: $(2)/reference_held.v $(2)/$(notdir $(3))_held.v $(2)/hints_held/ladder.txt tools/synthesis.mk
	@test $(words $(subst /, ,$(patsubst build/%,%,$(2)))) = 1 || { echo "$(2) must be one folder below build"; exit 1; }
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(2))/reference_held.v', '$(notdir $(4))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(2))/$(notdir $(3))_held.v', '$(notdir $(4))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma)|,$(foreach port,$(HELD_PORTS),$(port):|0)))}"; \
	  echo "hints: ['$(notdir $(2))/hints_held']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(notdir $(2))/$(1).json"; \
	  echo "log_file: $(notdir $(2))/$(1).log"; \
	} > $$@

$(2)/$(1).pass: $(2)/$(1).yaml
	@rm -f $$@
	cd $$(EQUIV_ROOT) && eqcheck --config $(notdir $(2))/$(1).yaml
	@touch $$@
endef

$(eval $(call held_equivalence,equivalence,$(FLOW_BUILD),$(FLOW_PLACED),$(SYNTH_DIR)))
$(eval $(call held_equivalence,equivalence_final,$(ECO_BUILD),$(ECO_FINAL),$(ECO_SYNTH_DIR)))

# ==============================================================================
# Equivalence of the reset change's final netlist, in two steps
# ==============================================================================

# Against the patched RTL directly the search had not ended after 40 minutes,
# while each half below ends in seconds: the RTL against its own synthesis,
# and that synthesis against the final netlist, gate for gate with scan_en
# and test_mode held low. Each claims that every power-up of its candidate
# acts as one of its golden, so the two together make that claim of the final
# netlist against the RTL.
$(RESET_BUILD)/synth_held.v: $(RESET_SYNTH_NETLIST) tools/open_input_pads.py
	@mkdir -p $(@D)
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(RESET_BUILD)/$(notdir $(RESET_FINAL))_held.v: $(RESET_FINAL).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(RESET_BUILD)/equivalence_reset.yaml: $(RESET_BUILD)/synth_held.v $(RESET_BUILD)/$(notdir $(RESET_FINAL))_held.v \
                                       tools/synthesis.mk
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(RESET_BUILD))/synth_held.v', '$(notdir $(RESET_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(RESET_BUILD))/$(notdir $(RESET_FINAL))_held.v', '$(notdir $(RESET_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma)|,$(foreach port,$(HELD_PORTS),$(port):|0)))}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(notdir $(RESET_BUILD))/equivalence_reset.json"; \
	  echo "log_file: $(notdir $(RESET_BUILD))/equivalence_reset.log"; \
	} > $@

$(RESET_BUILD)/equivalence_reset.pass: $(RESET_SYNTH_DIR)/equivalence.pass $(RESET_BUILD)/equivalence_reset.yaml
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config $(notdir $(RESET_BUILD))/equivalence_reset.yaml
	@touch $@

# ==============================================================================
# Equivalence of the reset assertion change's final netlist, in two steps
# ==============================================================================

# As for release 1.3: the patched RTL against its own synthesis, then that
# synthesis against the final netlist with scan_en and test_mode held low.
ASSERT_BUILD ?= build/assert
ASSERT_FINAL ?= $(ASSERT_BUILD)/9_assert

.PHONY: equivalence-assert
equivalence-assert: $(ASSERT_BUILD)/equivalence_assert.pass

$(ASSERT_BUILD)/synth_held.v: $(ASSERT_SYNTH_NETLIST) tools/open_input_pads.py
	@mkdir -p $(@D)
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(ASSERT_BUILD)/$(notdir $(ASSERT_FINAL))_held.v: $(ASSERT_FINAL).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(ASSERT_BUILD)/equivalence_assert.yaml: $(ASSERT_BUILD)/synth_held.v \
                                         $(ASSERT_BUILD)/$(notdir $(ASSERT_FINAL))_held.v tools/synthesis.mk
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(ASSERT_BUILD))/synth_held.v', '$(notdir $(ASSERT_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(ASSERT_BUILD))/$(notdir $(ASSERT_FINAL))_held.v', '$(notdir $(ASSERT_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma)|,$(foreach port,$(HELD_PORTS),$(port):|0)))}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(notdir $(ASSERT_BUILD))/equivalence_assert.json"; \
	  echo "log_file: $(notdir $(ASSERT_BUILD))/equivalence_assert.log"; \
	} > $@

$(ASSERT_BUILD)/equivalence_assert.pass: $(ASSERT_SYNTH_DIR)/equivalence.pass $(ASSERT_BUILD)/equivalence_assert.yaml
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config $(notdir $(ASSERT_BUILD))/equivalence_assert.yaml
	@touch $@

# ==============================================================================
# Equivalence of the receive counter change's final netlist, in two steps
# ==============================================================================

# As for release 1.3: the patched RTL against its own synthesis, then that
# synthesis against the final netlist with scan_en and test_mode held low.
COUNTS_BUILD ?= build/counts
COUNTS_FINAL ?= $(COUNTS_BUILD)/9_counts

.PHONY: equivalence-counts
equivalence-counts: $(COUNTS_BUILD)/equivalence_counts.pass

$(COUNTS_BUILD)/synth_held.v: $(COUNTS_SYNTH_NETLIST) tools/open_input_pads.py
	@mkdir -p $(@D)
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(COUNTS_BUILD)/$(notdir $(COUNTS_FINAL))_held.v: $(COUNTS_FINAL).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(COUNTS_BUILD)/equivalence_counts.yaml: $(COUNTS_BUILD)/synth_held.v \
                                         $(COUNTS_BUILD)/$(notdir $(COUNTS_FINAL))_held.v tools/synthesis.mk
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(COUNTS_BUILD))/synth_held.v', '$(notdir $(COUNTS_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(COUNTS_BUILD))/$(notdir $(COUNTS_FINAL))_held.v', '$(notdir $(COUNTS_SYNTH_DIR))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma)|,$(foreach port,$(HELD_PORTS),$(port):|0)))}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(notdir $(COUNTS_BUILD))/equivalence_counts.json"; \
	  echo "log_file: $(notdir $(COUNTS_BUILD))/equivalence_counts.log"; \
	} > $@

$(COUNTS_BUILD)/equivalence_counts.pass: $(COUNTS_SYNTH_DIR)/equivalence.pass $(COUNTS_BUILD)/equivalence_counts.yaml
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config $(notdir $(COUNTS_BUILD))/equivalence_counts.yaml
	@touch $@
