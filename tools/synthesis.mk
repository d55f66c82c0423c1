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
                   $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input one level below.
EQUIV_ROOT      = $(realpath build)
EQUIV_JOB       := $(SYNTH_DIR)/equivalence.yaml
EQUIV_CLOCKS    := core_clk link_clk ring_clk
EQUIV_WALL_S    := 3600

# ==============================================================================
# Synthesis
# ==============================================================================

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) design.json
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

