# ------------------------------------------------------------------------------
# own.mk    Project checks of the final layout beside the sign-off
# ------------------------------------------------------------------------------

ifeq ($(origin sim_netlist),undefined)
include tools/simulation.mk
endif

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= build/flow
FLOW_PLACED ?= $(FLOW_BUILD)/5_place
OPENROAD    ?= openroad
PYTHON      ?= python3

# ==============================================================================
# Inputs and limits
# ==============================================================================

# Final layout of release 1.1 and its sources. own-checks-placed points these
# at the placed design, and the change's checks at its layout and patched copy.
OWN_DIR        ?= build/own
OWN_FINAL      ?= $(FLOW_BUILD)/8_finish
OWN_NETLIST    ?= $(OWN_FINAL).v
OWN_DEF        ?= $(FLOW_BUILD)/banyoles_twc.def
OWN_SPEF       ?= $(OWN_FINAL).spef
OWN_GDS        ?= $(FLOW_BUILD)/banyoles_twc.gds
OWN_TM2_INPUT  ?= --gds $(OWN_GDS)
OWN_DESIGN     ?= design.json
OWN_GATE_DIR   ?= tests/gate

# The core is sized for 50% utilization of the placed netlist. Clock-tree and
# repair buffers add to it later, so the band is held at placement, and the
# final figure is the sign-off placement check's utilisation_pct.
OWN_UTIL_DEF   ?= $(FLOW_PLACED).def
OWN_PARASITICS ?= spef
OWN_THREADS    ?= 4

own_kit      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
own_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
own_macros   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
own_cell_lef := $(own_kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(own_kit)/sg13g2_io/lef/sg13g2_io.lef \
                $(own_platform)/lef/bondpad_70x70.lef $(foreach macro,$(own_macros),$(own_kit)/sg13g2_sram/lef/$(macro).lef)
own_tech_lef := $(own_platform)/lef/sg13g2_tech.lef

# Limits of the specification, and the band that the floorplan check uses
OWN_GATED_SHARE    := 0.90
OWN_UTILIZATION    := 0.50
OWN_UTIL_BAND      := 0.02
OWN_TM2_WIDE_UM    := 5.0
OWN_TM2_SPACING_UM := 5.0
OWN_TM2_RUN_UM     := 50.0
OWN_IDLE_LIMIT     := 0.15
OWN_ONE_PORT_LIMIT := 0.50
OWN_MIN_ANNOTATED  := 0.95

# Kit cell models, user-defined primitives first
own_models := $(own_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(own_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(own_kit)/sg13g2_io/verilog/sg13g2_io.v \
              $(foreach macro,$(own_macros),$(own_kit)/sg13g2_sram/verilog/$(macro).v) \
              $(own_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              views/bondpad_70x70.v

own_bench_files = $(shell $(PYTHON) -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; \
                    print(" ".join(b["files"] + ["+incdir+" + d for d in b["inc"]]))' $(OWN_DESIGN))

# A missing input fails the check that needs it.
own_require = for file in $(1); do test -f "$$file" || { echo "own: $$file is missing"; exit 1; }; done

# The check passes only when its log ends in its pass line.
own_verdict = tail -n 1 $(1) | grep -qxF "$(2)" || { grep -E 'ERROR|FAIL|Error|error' $(1) | head -20; \
                echo "own: $(1) does not end in \"$(2)\""; exit 1; }

OWN_CHECKS ?= scan reset-state bist clock-gates utilization topmetal2 power

.PHONY: own-checks own-checks-placed $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(addprefix own-,$(OWN_CHECKS))

# The placed design, while the layout is being built: wires are estimated from
# placement and TopMetal2 is read from the DEF.
own-checks-placed:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory \
	  $(addprefix own-,$(filter-out base-layers,$(OWN_CHECKS))) OWN_DIR=build/own/placed \
	  OWN_NETLIST=$(FLOW_PLACED).v OWN_DEF=$(FLOW_PLACED).def OWN_SPEF= OWN_GDS= \
	  OWN_PARASITICS=placement OWN_TM2_INPUT="--def $(FLOW_PLACED).def"

# ==============================================================================
# Simulations of the netlist
# ==============================================================================

own-scan:
	@$(call own_require,$(OWN_NETLIST) $(OWN_GATE_DIR)/scan_shift_tb.sv)
	@mkdir -p $(OWN_DIR)
	@flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(OWN_NETLIST)); start=$$(date +%s); \
	$(call sim_netlist,scan_shift_tb,$(OWN_GATE_DIR)/scan_shift_tb.sv $(OWN_NETLIST) $(own_models),+flops=$$flops) \
	  > $(OWN_DIR)/scan.log 2>&1 || { grep -E '^(scan|SCAN|ERROR)' $(OWN_DIR)/scan.log || tail -20 $(OWN_DIR)/scan.log; exit 1; }; \
	echo "own: scan simulation of $(OWN_NETLIST) took $$(( $$(date +%s) - start )) s"
	@grep -E '^(scan|SCAN)' $(OWN_DIR)/scan.log
	@$(call own_verdict,$(OWN_DIR)/scan.log,SCAN PASS)

own-reset-state own-bist: own-%:
	@$(call own_require,$(OWN_NETLIST) $(OWN_GATE_DIR)/gate_tb.sv)
	@mkdir -p $(OWN_DIR)
	@start=$$(date +%s); \
	$(call sim_netlist,gate_tb,$(OWN_GATE_DIR)/gate_tb.sv $(OWN_NETLIST) $(own_models),+test=$(subst -,_,$*)) \
	  > $(OWN_DIR)/$*.log 2>&1 || { grep -v '^ *Time' $(OWN_DIR)/$*.log | head -30; exit 1; }; \
	echo "own: $* simulation of $(OWN_NETLIST) took $$(( $$(date +%s) - start )) s"
	@tail -n 12 $(OWN_DIR)/$*.log
	@$(call own_verdict,$(OWN_DIR)/$*.log,GATE $(subst -,_,$*) PASS)

# ==============================================================================
# Netlist and layout measurements
# ==============================================================================

own-clock-gates:
	@$(call own_require,$(OWN_NETLIST))
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/signoff/clock_gate_share.py --netlist $(OWN_NETLIST) --lef $(own_cell_lef) \
	  --min-share $(OWN_GATED_SHARE) --report $(OWN_DIR)/clock_gates.rpt

own-utilization:
	@$(call own_require,$(OWN_UTIL_DEF))
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/signoff/utilization.py --def $(OWN_UTIL_DEF) --lef $(own_tech_lef) $(own_cell_lef) \
	  --target $(OWN_UTILIZATION) --band $(OWN_UTIL_BAND) --report $(OWN_DIR)/utilization.rpt

own-topmetal2:
	@$(call own_require,$(lastword $(OWN_TM2_INPUT)))
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/signoff/topmetal2_spacing.py $(OWN_TM2_INPUT) --lef $(own_tech_lef) $(own_cell_lef) \
	  --wide-um $(OWN_TM2_WIDE_UM) --spacing-um $(OWN_TM2_SPACING_UM) --run-um $(OWN_TM2_RUN_UM) \
	  --report $(OWN_DIR)/topmetal2.rpt

# Layers outside the metal-only change, against the GDS of its start. The
# GDS numbers are those of Metal1 to Metal5 and Via1 to Via4.
OWN_START_GDS      ?= $(FLOW_BUILD)/banyoles_twc.gds
OWN_CHANGED_LAYERS := 8,19,10,29,30,49,50,66,67

own-base-layers: $(OWN_START_GDS)
	@$(call own_require,$(OWN_START_GDS) $(OWN_GDS))
	@mkdir -p $(OWN_DIR)
	klayout -zz -r scripts/signoff/base_layers_xor.py -rd start=$(OWN_START_GDS) -rd final=$(OWN_GDS) \
	  -rd changed=$(OWN_CHANGED_LAYERS) -rd report=$(OWN_DIR)/base_layers.rpt

# ==============================================================================
# Power
# ==============================================================================

# Each workload runs twice from the same random start: once to find the
# window that the testbench prints, and once to dump that window alone and
# count every SRAM pin event in it. The value changes of real variables (the
# pad models' times) are taken out of the dump: the analysis skips those
# variables, and its reader takes an identifier that starts with '#' for a
# time stamp and stops. The dump feeds one power analysis per
# corner, and the counts charge each SRAM its Liberty energy per event, since
# the analysis weights a macro's clock energy by its enables' duty cycles taken
# apart and so misses accesses behind a gated bank clock.
OWN_WORKLOADS     := full_load idle one_port
OWN_POWER_CORNERS ?= typ slow
own_power_dir      = $(OWN_DIR)/power
own_sram_view_typ  := typ_1p20V_25C
own_sram_view_slow := slow_1p08V_125C

# Workloads that must access the SRAMs in their window
OWN_ACCESS_WORKLOADS := full_load one_port

own-power:
	@$(call own_require,$(OWN_NETLIST) $(OWN_DEF) $(if $(filter spef,$(OWN_PARASITICS)),$(OWN_SPEF)))
	@mkdir -p $(own_power_dir)
	@rm -f $(own_power_dir)/*.power $(own_power_dir)/*.sram $(own_power_dir)/table.rst
	@for workload in $(OWN_WORKLOADS); do \
	  log=$(own_power_dir)/$$workload.run.log; \
	  $(call sim_netlist_random,banyoles_twc_tb,$(own_bench_files) $(OWN_NETLIST) $(own_models),+test=$$workload) \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  $(call own_verdict,$$log,BENCH PASS); \
	  from=$$(awk -v key=$${workload}_start_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $$log); \
	  to=$$(awk -v key=$${workload}_end_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $$log); \
	  test -n "$$from" -a -n "$$to" || { echo "own: $$log gives no window for $$workload"; exit 1; }; \
	  window=$(own_power_dir)/$$workload.window.log; \
	  $(call sim_netlist_random,banyoles_twc_tb activity_window sram_access_binds,$(own_bench_files) \
	    $(OWN_GATE_DIR)/activity_window.sv $(OWN_GATE_DIR)/sram_access.sv \
	    $(OWN_NETLIST) $(own_models),+test=$$workload +activity_vcd=$(own_power_dir)/$$workload.vcd \
	    +activity_from_ns=$$from +activity_to_ns=$$to) > $$window 2>&1 || { tail -20 $$window; exit 1; }; \
	  grep -qx "FIGURE $${workload}_start_ns $$from" $$window || { echo "own: $$window starts elsewhere"; exit 1; }; \
	  grep -qx "ACTIVITY WINDOW $$from.0 $$to.0 ns" $$window || { echo "own: $$window did not reach the window's end"; exit 1; }; \
	  echo "own: $$workload activity from $$from to $$to ns"; \
	  sed -i -e '/^[rR]/d' $(own_power_dir)/$$workload.vcd; \
	  for corner in $(OWN_POWER_CORNERS); do \
	    OWN_CORNER=$$corner OWN_VCD=$(own_power_dir)/$$workload.vcd OWN_REPORT=$(own_power_dir)/$$workload.$$corner.power \
	    OWN_SDC=constraints/func.sdc OWN_NETLIST=$(OWN_NETLIST) OWN_DEF=$(OWN_DEF) \
	    OWN_SPEF=$(if $(filter spef,$(OWN_PARASITICS)),$(OWN_SPEF)) OWN_PARASITICS=$(OWN_PARASITICS) \
	      $(OPENROAD) -no_splash -threads $(OWN_THREADS) -exit scripts/signoff/power.tcl \
	      > $(own_power_dir)/$$workload.$$corner.log 2>&1 || { tail -20 $(own_power_dir)/$$workload.$$corner.log; exit 1; }; \
	  done; \
	  minimum=0; case " $(OWN_ACCESS_WORKLOADS) " in *" $$workload "*) minimum=1;; esac; \
	  $(foreach corner,$(OWN_POWER_CORNERS),$(PYTHON) scripts/signoff/sram_power.py --events $$window \
	    --netlist $(OWN_NETLIST) --workload $$workload --corner $(corner) \
	    --liberty $(foreach macro,$(own_macros),$(own_kit)/sg13g2_sram/lib/$(macro)_$(own_sram_view_$(corner)).lib) \
	    --min-accesses $$minimum \
	    --report $(own_power_dir)/$$workload.$(corner).sram || exit 1; ) \
	  rm -f $(own_power_dir)/$$workload.vcd; \
	done
	$(PYTHON) scripts/signoff/power_ratios.py --full-load $(own_power_dir)/full_load.typ.power \
	  --idle $(own_power_dir)/idle.typ.power --one-port $(own_power_dir)/one_port.typ.power \
	  --idle-limit $(OWN_IDLE_LIMIT) --one-port-limit $(OWN_ONE_PORT_LIMIT) \
	  --min-annotated $(OWN_MIN_ANNOTATED) --report $(own_power_dir)/ratios.rpt

# The power table of a run for the hand-off. It takes the static drop from the
# sign-off report of the same layout, scaled to the specification's load.
OWN_RUN           ?=
OWN_SIGNOFF_DIR   ?= build/signoff/banyoles_twc
OWN_IR_LIMIT      := 0.02
OWN_IR_LOAD_SCALE := 1.25
own_core_mhz      := $(shell $(PYTHON) -c 'import json; clocks = json.load(open("design.json"))["clocks"]; \
                       print(*(1e3 / clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"))')

.PHONY: power-table

power-table:
	@test -n "$(OWN_RUN)" || { echo "own: name the run, for example OWN_RUN='R16, commit abc1234'"; exit 1; }
	$(PYTHON) scripts/signoff/power_table.py --run "$(OWN_RUN)" --power-dir $(own_power_dir) \
	  --signoff-report $(OWN_SIGNOFF_DIR)/report.json --ir-dir $(OWN_SIGNOFF_DIR)/ir --def $(OWN_DEF) \
	  --idle-limit $(OWN_IDLE_LIMIT) --one-port-limit $(OWN_ONE_PORT_LIMIT) --min-annotated $(OWN_MIN_ANNOTATED) \
	  --ir-limit $(OWN_IR_LIMIT) --ir-load-scale $(OWN_IR_LOAD_SCALE) --core-mhz $(own_core_mhz) \
	  --output $(own_power_dir)/table.rst
