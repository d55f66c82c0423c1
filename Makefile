# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the Banyoles-TWC chip
# ------------------------------------------------------------------------------

SHELL := /bin/bash

# Release 1.2 is the routed layout of release 1.1, rebuilt from that commit
# under build/base, changed in the metal layers. Its placement and final
# layout are set here, ahead of every include that reads them.
FLOW_BUILD  := build/flow
BASE_FLOW   := build/base/src/build/flow
FLOW_PLACED := $(BASE_FLOW)/5_place
FLOW_FINAL  := $(FLOW_BUILD)/9_eco

include tools/synthesis.mk
include tools/layout.mk
include tools/simulation.mk
include flow/flow.mk
include flow/eco.mk
include flow/route.mk
include flow/views.mk
include scripts/signoff/own.mk
include tests/formal/formal.mk

SIGNOFF_CONFIG := signoff/banyoles_twc.toml
SIGNOFF_OUT    := build/signoff

# ==============================================================================
# Everything
# ==============================================================================

.PHONY: all test model unit rx-depth power-cases scan-sram-cases base-layers-cases spares function early signoff images clean

all: synth base-place flow-gds flow-clocks images views pad-map-check

# The README's pictures, reduced from the placed and the routed chip's
images: doc/images/placed.png doc/images/routed.png doc/images/clock_tree.png doc/images/eco.png

doc/images/placed.png: $(FLOW_BUILD)/placed.png
	convert $< -resize 480x480 $@

doc/images/routed.png: $(FLOW_BUILD)/routed.png
	convert $< -resize 480x480 $@

doc/images/clock_tree.png: $(FLOW_BUILD)/clock_tree.png
	convert $< -resize 480x480 $@

doc/images/eco.png: $(FLOW_BUILD)/eco.png
	convert $< -resize 640x640 $@

# ==============================================================================
# Tests run on every landing
# ==============================================================================

# Steps of 'make test', in order; each is a make target of its own.
TEST_STEPS := unit rx-depth power-cases mutant-proofs mutant-proofs-cases function synth base-place flow-gate flow-check flow-eco spares own-scan scan-sram-cases base-layers-cases pad-map-check-placed equivalence-placed equivalence-final early

test:
	@bash scripts/run_tests.sh $(TEST_STEPS)

unit:
	sh tests/unit/run.sh

rx-depth:
	sh tests/elaboration/rx_depth.sh

power-cases:
	sh tests/power/sram_power_cases.sh
	sh tests/power/release_tables_cases.sh

# The scan check must fail on release 1.1, which enables its SRAMs in shift.
scan-sram-cases: $(BASE_FLOW)/8_finish.def
	sh tests/gate/scan_sram_cases.sh $(BASE_FLOW)/8_finish.v

# The base-layer comparison must fail on a copy of the final GDS with a shape
# added outside the changed layers.
base-layers-cases: $(BASE_FLOW)/banyoles_twc.gds $(FLOW_BUILD)/$(DESIGN_TOP).gds
	sh tests/frozen/base_layers_cases.sh $(BASE_FLOW)/banyoles_twc.gds $(FLOW_BUILD)/$(DESIGN_TOP).gds

spares: $(FLOW_PLACED).def $(FLOW_FINAL).def
	FLOW_PLACED=$(FLOW_PLACED) FLOW_FINAL=$(FLOW_FINAL) BASE_FLOW=$(BASE_FLOW) sh tests/spares/spares_cases.sh

# Function checks of the sign-off command on the RTL and bench
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function

early: $(FLOW_PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED).def --out $(SIGNOFF_OUT)/early

# ==============================================================================
# Protocol models, outside CI
# ==============================================================================

model:
	sh model/murphi/run.sh

# ==============================================================================
# Sign-off
# ==============================================================================

# The sign-off command, then the project's own checks on the final layout;
# both run even if the first fails, and either failing fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

signoff: synth flow-gds views pad-map-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/signoff build/unit build/tests build/murphi build/views build/base
