# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the Banyoles-TWC chip
# ------------------------------------------------------------------------------

SHELL := /bin/bash

# Release 1.1 is built in build/flow from the checkout's own RTL and scripts.
# Release 1.2 is its metal-only change: patches in eco/ applied to a copy of
# the sources under build/eco/src, and a stage on the routed database of 1.1
# in build/eco. The final layout, which the views and pictures read, is the
# change's.
FLOW_BUILD  := build/flow
FLOW_PLACED := $(FLOW_BUILD)/5_place
ECO_BUILD   := build/eco
ECO_FINAL   := $(ECO_BUILD)/9_eco
ECO_DESIGN  := $(ECO_BUILD)/src/design.json
FLOW_FINAL  := $(ECO_FINAL)
FINAL_BUILD := $(ECO_BUILD)

include tools/synthesis.mk
include tools/layout.mk
include tools/simulation.mk
include flow/flow.mk
include flow/route.mk
include flow/eco.mk
include flow/reset.mk
include flow/views.mk
include scripts/signoff/own.mk
include scripts/signoff/bist_enable.mk
include tests/formal/formal.mk

SIGNOFF_OUT    := build/signoff
SIGNOFF_CONFIG := signoff/banyoles_twc.toml
SIGNOFF_ECO    := signoff/banyoles_twc_eco.toml

# ==============================================================================
# Everything
# ==============================================================================

.PHONY: all test model unit rx-depth power-cases eco-source-cases scan-sram-cases base-layers-cases spares \
        bist-enable-cases-eco function function-eco early signoff own-checks-eco own-scan-eco images clean

all: synth eco-synth flow-place flow-gds eco-gds flow-clocks images views pad-map-check

# The README's pictures: the placement of release 1.1 and the final layout
images: doc/images/placed.png doc/images/routed.png doc/images/clock_tree.png doc/images/eco.png

doc/images/placed.png: $(FLOW_BUILD)/placed.png
	convert $< -resize 480x480 $@

doc/images/routed.png: $(ECO_BUILD)/routed.png
	convert $< -resize 480x480 $@

doc/images/clock_tree.png: $(ECO_BUILD)/clock_tree.png
	convert $< -resize 480x480 $@

doc/images/eco.png: $(ECO_BUILD)/eco.png
	convert $< -resize 640x640 $@

# ==============================================================================
# Tests run on every landing
# ==============================================================================

# Steps of 'make test', in order; each is a make target of its own.
TEST_STEPS := unit rx-depth power-cases mutant-proofs mutant-proofs-cases eco-source-cases function function-eco \
              synth flow-place flow-gate flow-check flow-eco bist-enable-cases-eco spares own-scan-eco scan-sram-cases base-layers-cases \
              pad-map-check-placed equivalence-placed eco-synth equivalence-final early

test:
	@bash scripts/run_tests.sh $(TEST_STEPS)

unit:
	sh tests/unit/run.sh

rx-depth:
	sh tests/elaboration/rx_depth.sh

power-cases:
	sh tests/power/sram_power_cases.sh
	sh tests/power/release_tables_cases.sh

# A patch that no longer applies cleanly must stop the copy.
eco-source-cases: $(ECO_BUILD)/src/.applied
	sh tests/eco/eco_source_cases.sh

# The window check of A_BIST_EN and its failure cases on the change's own
# extraction at slow, since the landing tests build no views
bist-enable-cases-eco: $(ECO_PATHS)/after_slow.spef $(ECO_FINAL).v
	@$(MAKE) --no-print-directory bist-enable-cases BIST_ENABLE_NETLIST=$(ECO_FINAL).v \
	  BIST_ENABLE_SPEF=$(ECO_PATHS)/after_slow.spef

# The change's scan check must fail on release 1.1, which enables its SRAMs
# in shift.
scan-sram-cases: $(FLOW_BUILD)/8_finish.odb $(ECO_BUILD)/src/.applied
	sh tests/gate/scan_sram_cases.sh $(FLOW_BUILD)/8_finish.v $(ECO_BUILD)/src/tests/gate

# The base-layer comparison must fail on a copy of the final GDS with a shape
# added outside the changed layers.
base-layers-cases: $(FLOW_BUILD)/$(DESIGN_TOP).gds $(ECO_BUILD)/$(DESIGN_TOP).gds
	sh tests/frozen/base_layers_cases.sh $(FLOW_BUILD)/$(DESIGN_TOP).gds $(ECO_BUILD)/$(DESIGN_TOP).gds

spares: $(FLOW_PLACED).odb $(ECO_FINAL).odb
	FLOW_PLACED=$(FLOW_PLACED) FLOW_FINAL=$(ECO_FINAL) START_DEF=$(FLOW_BUILD)/8_finish.def \
	  sh tests/spares/spares_cases.sh

# Function checks of the sign-off command on the RTL and bench of release 1.1
# and on the patched copy
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function

function-eco: $(ECO_BUILD)/src/.applied
	signoff run $(SIGNOFF_ECO) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function-eco

early: $(FLOW_PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED).def --out $(SIGNOFF_OUT)/early

# ==============================================================================
# Protocol models, outside CI
# ==============================================================================

model:
	sh model/murphi/run.sh

# ==============================================================================
# Sign-off
# ==============================================================================

# Own checks of the change: those of release 1.1 on its final layout and
# patched copy, its base layers against 1.1, the paths through it and the
# window of the BIST enable.
OWN_CHECKS_ECO := $(OWN_CHECKS) base-layers eco-paths bist-enable
ECO_OWN_ARGS   := OWN_DIR=build/own/banyoles_twc_eco OWN_FINAL=$(ECO_FINAL) \
                  OWN_DEF=$(ECO_BUILD)/$(DESIGN_TOP).def OWN_GDS=$(ECO_BUILD)/$(DESIGN_TOP).gds \
                  OWN_DESIGN=$(ECO_DESIGN) OWN_GATE_DIR=$(ECO_BUILD)/src/tests/gate \
                  OWN_SIGNOFF_DIR=$(SIGNOFF_OUT)/banyoles_twc_eco

own-checks-eco: $(ECO_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN_ARGS) OWN_CHECKS="$(OWN_CHECKS_ECO)"

own-scan-eco: $(ECO_FINAL).odb $(ECO_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-scan $(ECO_OWN_ARGS)

# The verdict of a sign-off run: $(1) output folder. SIGNOFF OPEN and PARTIAL
# exit 0, so the report's verdict is read.
signoff_verdict = $(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
                    print("verdict of", sys.argv[1], verdict); sys.exit(verdict != "PASS")' $(1)/report.json

# The sign-off command on release 1.1 and on the change, each followed by its
# own checks; the checks of 1.1 run beside the change's sign-off. Every part
# runs even if an earlier one fails, and any failure fails the target.
# SIGNOFF_ARGS=--record renews both names' rows of runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: synth eco-synth flow-gds eco-gds views pad-map-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/banyoles_twc) || status=1; \
	mkdir -p build/own; \
	$(MAKE) --no-print-directory own-checks OWN_DIR=build/own/banyoles_twc > build/own/banyoles_twc.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_ECO) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc_eco || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/banyoles_twc_eco) || status=1; \
	wait $$own || { echo "own checks of banyoles_twc failed"; status=1; }; \
	cat build/own/banyoles_twc.log; \
	$(MAKE) --no-print-directory own-checks-eco || { echo "own checks of banyoles_twc_eco failed"; status=1; }; \
	exit $$status

clean:
	rm -rf build/synth build/eco_synth build/flow build/eco build/signoff build/own build/unit build/tests \
	  build/murphi build/views
