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

RTL_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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
EQUIV_JOB       := $(SYNTH_DIR)/equivalence.yaml
EQUIV_CLOCKS    := core_clk link_clk ring_clk
EQUIV_WALL_S    := 3600

# ==============================================================================
# Synthesis
# ==============================================================================

.PHONY: synth equivalence equivalence-placed

synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of its inputs changes: the sum file
# is rewritten only then, so its date moves only then.
$(SYNTH_DIR)/inputs.sum: synth-force
	@mkdir -p $(SYNTH_DIR)
	@md5sum $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth-force
synth-force:

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@sed -n '2,5p' $(SYNTH_DIR)/results.rpt

# ==============================================================================
# Equivalence of the synthesized netlist with the RTL
# ==============================================================================

equivalence: $(SYNTH_DIR)/equivalence.pass

$(EQUIV_JOB): $(SYNTH_NETLIST) tools/synthesis.mk
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	  echo "  - ['synth/$(DESIGN_TOP).v', 'synth/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['synth/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: synth/equivalence.json"; \
	  echo "log_file: synth/equivalence.log"; \
	} > $@

$(SYNTH_DIR)/equivalence.pass: $(EQUIV_JOB)
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config synth/equivalence.yaml
	@touch $@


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
FLOW_FINAL      ?= $(FLOW_BUILD)/8_finish
HELD_FOLDER     := $(patsubst build/%,%,$(FLOW_BUILD))
HELD_PORTS      := scan_en test_mode
HELD_REFERENCE  := $(FLOW_BUILD)/reference_held.v
HELD_HINTS      := $(FLOW_BUILD)/hints_held

.PHONY: equivalence-final

equivalence-placed: $(FLOW_BUILD)/equivalence.pass

# The final netlist, changed in the metal layers, is proved against the same
# reference in the same way.
equivalence-final: $(FLOW_BUILD)/equivalence_final.pass

$(HELD_REFERENCE): $(SYNTH_NETLIST) tools/open_input_pads.py
	python3 tools/open_input_pads.py $(SYNTH_DIR)/reference.v $@ $(HELD_PORTS)

HELD_PLACED     := $(FLOW_BUILD)/$(notdir $(FLOW_PLACED))_held.v
HELD_FINAL      := $(FLOW_BUILD)/$(notdir $(FLOW_FINAL))_held.v

$(HELD_PLACED): $(FLOW_PLACED).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(HELD_FINAL): $(FLOW_FINAL).v tools/open_input_pads.py
	python3 tools/open_input_pads.py $< $@ $(HELD_PORTS)

$(HELD_HINTS)/ladder.txt: $(SYNTH_NETLIST) tools/open_input_pads.py
	rm -rf $(HELD_HINTS)
	mkdir -p $(HELD_HINTS)
	cp $(SYNTH_DIR)/hints/*.lec $(HELD_HINTS)/
	for file in $(SYNTH_DIR)/hints/*.v; do \
	  python3 tools/open_input_pads.py $$file $(HELD_HINTS)/$$(basename $$file) $(HELD_PORTS) || exit 1; \
	done
	cp $(SYNTH_DIR)/hints/ladder.txt $@

# Job file of a held netlist: $(1) job, $(2) held netlist, $(3) name of the results
define held_job
	@test $(words $(subst /, ,$(HELD_FOLDER))) = 1 || { echo "FLOW_BUILD must be one folder below build"; exit 1; }
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['$(HELD_FOLDER)/reference_held.v', 'synth/reference.v.boxes']"; \
	  echo "  - ['$(HELD_FOLDER)/$(notdir $(2))', 'synth/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma)|,$(foreach port,$(HELD_PORTS),$(port):|0)))}"; \
	  echo "hints: ['$(HELD_FOLDER)/hints_held']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: $(HELD_FOLDER)/$(3).json"; \
	  echo "log_file: $(HELD_FOLDER)/$(3).log"; \
	} > $(1)
endef

$(FLOW_BUILD)/equivalence.yaml: $(HELD_REFERENCE) $(HELD_PLACED) $(HELD_HINTS)/ladder.txt tools/synthesis.mk
	$(call held_job,$@,$(HELD_PLACED),equivalence)

$(FLOW_BUILD)/equivalence_final.yaml: $(HELD_REFERENCE) $(HELD_FINAL) $(HELD_HINTS)/ladder.txt tools/synthesis.mk
	$(call held_job,$@,$(HELD_FINAL),equivalence_final)

$(FLOW_BUILD)/equivalence.pass $(FLOW_BUILD)/equivalence_final.pass: $(FLOW_BUILD)/%.pass: $(FLOW_BUILD)/%.yaml
	@rm -f $@
	cd $(EQUIV_ROOT) && eqcheck --config $(HELD_FOLDER)/$*.yaml
	@touch $@
