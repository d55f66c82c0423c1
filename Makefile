# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the Banyoles-TWC chip
# ------------------------------------------------------------------------------

SHELL := /bin/bash

# Release 1.1 is built in build/flow from the checkout's own RTL and scripts.
# Release 1.2 is its metal-only change: patches in eco/ applied to a copy of
# the sources under build/eco/src, and a stage on the routed database of 1.1
# in build/eco. Release 1.3 is the reset change on the routed database of 1.2,
# with the later patches in build/reset, release 1.4 the reset assertion
# change on that in build/assert, and release 1.5 the receive counter change
# on 1.4 in build/counts. The final layout, which the views and pictures
# read, is that of 1.5, and the views take its constraints.
FLOW_BUILD  := build/flow
FLOW_PLACED := $(FLOW_BUILD)/5_place
ECO_BUILD   := build/eco
ECO_FINAL   := $(ECO_BUILD)/9_eco
ECO_DESIGN  := $(ECO_BUILD)/src/design.json
RESET_BUILD  := build/reset
RESET_FINAL  := $(RESET_BUILD)/9_reset
RESET_DESIGN := $(RESET_BUILD)/src/design.json
ASSERT_BUILD  := build/assert
ASSERT_FINAL  := $(ASSERT_BUILD)/9_assert
ASSERT_DESIGN := $(ASSERT_BUILD)/src/design.json
COUNTS_BUILD  := build/counts
COUNTS_FINAL  := $(COUNTS_BUILD)/9_counts
COUNTS_DESIGN := $(COUNTS_BUILD)/src/design.json
FLOW_FINAL   := $(COUNTS_FINAL)
FINAL_BUILD  := $(COUNTS_BUILD)
VIEWS_SDC_DIR := $(COUNTS_BUILD)/src/constraints/

include tools/synthesis.mk
include tools/layout.mk
include tools/simulation.mk
include flow/flow.mk
include flow/route.mk
include flow/eco.mk
include flow/reset.mk
include flow/assert.mk
include flow/counts.mk
include flow/views.mk
include scripts/signoff/own.mk
include scripts/signoff/macro_power.mk
include scripts/signoff/bist_enable.mk
include scripts/signoff/reset.mk
include scripts/signoff/timed.mk
include scripts/signoff/clear_query.mk
include tests/formal/formal.mk

SIGNOFF_OUT    := build/signoff
SIGNOFF_CONFIG := signoff/banyoles_twc.toml
SIGNOFF_ECO    := signoff/banyoles_twc_eco.toml
SIGNOFF_RESET  := signoff/banyoles_twc_reset.toml
SIGNOFF_ASSERT := signoff/banyoles_twc_assert.toml
SIGNOFF_COUNTS := signoff/banyoles_twc_counts.toml

# ==============================================================================
# Everything
# ==============================================================================

.PHONY: all test model unit rx-depth power-cases eco-source-cases scan-sram-cases base-layers-cases spares \
        bist-enable-cases-eco function function-frozen function-eco function-reset early signoff own-checks-eco \
        own-scan-eco own-checks-reset own-scan-reset reset-transfer reset-start-cases reset-x-cases reset-start-final \
        reset-x-final reset-mutant-cases reset-clear-cases syntheses images clean function-assert own-checks-assert \
        own-scan-assert function-counts own-checks-counts own-scan-counts receive-counts-case

all: synth eco-synth reset-synth assert-synth counts-synth flow-place flow-gds eco-gds reset-gds assert-gds counts-gds \
     flow-clocks images views pad-map-check

# The README's pictures: the placement of release 1.1, the final layout and
# the four changes
images: doc/images/placed.png doc/images/routed.png doc/images/clock_tree.png doc/images/eco.png \
        doc/images/reset.png doc/images/assert.png doc/images/counts.png

doc/images/placed.png: $(FLOW_BUILD)/placed.png
	convert $< -resize 480x480 $@

doc/images/routed.png: $(FINAL_BUILD)/routed.png
	convert $< -resize 480x480 $@

doc/images/clock_tree.png: $(FINAL_BUILD)/clock_tree.png
	convert $< -resize 480x480 $@

doc/images/eco.png: $(ECO_BUILD)/eco.png
	convert $< -resize 640x640 $@

doc/images/reset.png: $(RESET_BUILD)/eco.png
	convert $< -resize 640x640 $@

doc/images/assert.png: $(ASSERT_BUILD)/eco.png
	convert $< -resize 640x640 $@

doc/images/counts.png: $(COUNTS_BUILD)/eco.png
	convert $< -resize 640x640 $@

# ==============================================================================
# Tests run on every landing
# ==============================================================================

# Steps of 'make test': the patched copies and the five syntheses first, then
# three lanes side by side: the function checks and simulations of releases
# 1.3 to 1.5, the receive FIFO miters with the frozen releases' function
# checks, and the layout of releases 1.1 to 1.5 with its checks. Each step is
# a make target of its own. The frozen releases keep only their lock, design
# and bench checks here; make signoff runs the rest.
TEST_FIRST    := eco-source reset-source assert-source counts-source syntheses
TEST_FUNCTION := unit rx-depth power-cases timed-check-cases eco-source-cases \
                 function-reset reset-transfer reset-start-cases reset-x-cases \
                 function-assert reset-transfer-assert reset-start-cases-assert reset-x-cases-assert \
                 function-counts receive-counts-case
TEST_PROOFS   := mutant-proofs mutant-proofs-cases function-frozen
TEST_LAYOUT   := flow-place flow-gate flow-check early pad-map-check-placed equivalence-placed \
                 flow-eco bist-enable-cases-eco spares own-scan-eco scan-sram-cases base-layers-cases equivalence-final \
                 flow-reset equivalence-reset own-scan-reset reset-start-final reset-x-final reset-mutant-cases \
                 reset-clear-cases flow-assert equivalence-assert own-scan-assert reset-start-final-assert \
                 reset-x-final-assert reset-mutant-cases-assert reset-clear-cases-assert \
                 flow-counts equivalence-counts own-scan-counts reset-mutant-cases-counts

syntheses:
	@$(MAKE) --no-print-directory -j 5 synth eco-synth reset-synth assert-synth counts-synth

test:
	@mkdir -p build/tests
	@bash scripts/run_tests.sh $(TEST_FIRST) > build/tests/first.log 2>&1; first=$$?; \
	cat build/tests/first.log; test $$first -eq 0 || exit 1; \
	bash scripts/run_tests.sh $(TEST_FUNCTION) > build/tests/function.log 2>&1 & function=$$!; \
	bash scripts/run_tests.sh $(TEST_PROOFS) > build/tests/proofs.log 2>&1 & proofs=$$!; \
	bash scripts/run_tests.sh $(TEST_LAYOUT) > build/tests/layout.log 2>&1; layout=$$?; \
	wait $$function; function=$$?; wait $$proofs; proofs=$$?; \
	echo "lane function:"; cat build/tests/function.log; echo "lane proofs:"; cat build/tests/proofs.log; \
	echo "lane layout:"; cat build/tests/layout.log; \
	test $$function -eq 0 -a $$proofs -eq 0 -a $$layout -eq 0

unit:
	sh tests/unit/run.sh

rx-depth:
	sh tests/elaboration/rx_depth.sh

power-cases:
	sh tests/power/sram_power_cases.sh
	sh tests/power/release_tables_cases.sh
	sh tests/power/power_table_cases.sh

# A patch that no longer applies cleanly must stop the copy.
eco-source-cases: $(ECO_BUILD)/src/.applied
	sh tests/eco/eco_source_cases.sh

# The window check of A_BIST_EN and its failure cases on the change's own
# extraction at slow and fast, since the landing tests build no views
bist-enable-cases-eco: $(ECO_PATHS)/after_slow.spef $(ECO_PATHS)/after_fast.spef $(ECO_FINAL).v
	@$(MAKE) --no-print-directory bist-enable-cases BIST_ENABLE_NETLIST=$(ECO_FINAL).v \
	  BIST_ENABLE_SPEF=$(ECO_PATHS)/after_slow.spef

# The change's scan check must fail on release 1.1, which enables its SRAMs
# in shift.
scan-sram-cases: $(FLOW_BUILD)/8_finish.odb $(ECO_BUILD)/src/.applied
	sh tests/gate/scan_sram_cases.sh $(FLOW_BUILD)/8_finish.v $(ECO_BUILD)/src/tests/gate

# The base-layer comparison must fail on a copy of the final GDS with a shape
# added outside the changed layers.
# The two GDS streams are independent, so they are built side by side.
base-layers-cases:
	@$(MAKE) --no-print-directory -j 2 $(FLOW_BUILD)/$(DESIGN_TOP).gds $(ECO_BUILD)/$(DESIGN_TOP).gds
	sh tests/frozen/base_layers_cases.sh $(FLOW_BUILD)/$(DESIGN_TOP).gds $(ECO_BUILD)/$(DESIGN_TOP).gds

spares: $(FLOW_PLACED).odb $(ECO_FINAL).odb
	FLOW_PLACED=$(FLOW_PLACED) FLOW_FINAL=$(ECO_FINAL) START_DEF=$(FLOW_BUILD)/8_finish.def \
	  sh tests/spares/spares_cases.sh

# Function checks of the sign-off command on the RTL and bench of release 1.1
# and on the patched copy
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function

# The frozen releases end open on their listed defect (EC-16), which exits 0.
function-frozen: $(ECO_BUILD)/src/.applied
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function-frozen-1.1
	signoff run $(SIGNOFF_ECO) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/function-frozen-1.2

function-eco: $(ECO_BUILD)/src/.applied
	signoff run $(SIGNOFF_ECO) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function-eco

function-reset: $(RESET_BUILD)/src/.applied
	signoff run $(SIGNOFF_RESET) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function-reset
function-assert: $(ASSERT_BUILD)/src/.applied
	signoff run $(SIGNOFF_ASSERT) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function-assert
function-counts: $(COUNTS_BUILD)/src/.applied
	signoff run $(SIGNOFF_COUNTS) --only $(FUNCTION_CHECKS) -j 8 --out $(SIGNOFF_OUT)/function-counts

# The bench's check of the receive counters after a link reset that rises in
# a core reset must fail on the RTL of release 1.4.
receive-counts-case:
	sh tests/reset/receive_counts_case.sh build/tests/receive_counts_case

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
OWN_CHECKS_ECO := $(OWN_CHECKS) base-layers eco-paths bist-enable reset-start-frozen
ECO_OWN_ARGS   := OWN_DIR=build/own/banyoles_twc_eco OWN_FINAL=$(ECO_FINAL) \
                  OWN_DEF=$(ECO_BUILD)/$(DESIGN_TOP).def OWN_GDS=$(ECO_BUILD)/$(DESIGN_TOP).gds \
                  OWN_DESIGN=$(ECO_DESIGN) OWN_GATE_DIR=$(ECO_BUILD)/src/tests/gate \
                  OWN_SIGNOFF_DIR=$(SIGNOFF_OUT)/banyoles_twc_eco \
                  BIST_ENABLE_NETLIST=$(ECO_FINAL).v BIST_ENABLE_SPEF=$(ECO_PATHS)/after_slow.spef \
                  BIST_ENABLE_CORNERS=slow

own-checks-eco: $(ECO_BUILD)/src/.applied $(ECO_PATHS)/after_slow.spef
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN_ARGS) OWN_CHECKS="$(OWN_CHECKS_ECO)"

# Own checks of the reset change: those of release 1.1 on its final layout and
# patched copy, its base layers against 1.2 and the window of the BIST enable
# on its views.
OWN_CHECKS_RESET := $(OWN_CHECKS) macro-power base-layers bist-enable reset-start reset-x reset-transfer reset-clear \
                    timed timed-cases
RESET_OWN_ARGS   := OWN_DIR=build/own/banyoles_twc_reset OWN_FINAL=$(RESET_FINAL) \
                    OWN_DEF=$(RESET_BUILD)/$(DESIGN_TOP).def OWN_GDS=$(RESET_BUILD)/$(DESIGN_TOP).gds \
                    OWN_DESIGN=$(RESET_DESIGN) OWN_GATE_DIR=$(RESET_BUILD)/src/tests/gate \
                    OWN_SIGNOFF_DIR=$(SIGNOFF_OUT)/banyoles_twc_reset OWN_START_GDS=$(ECO_BUILD)/$(DESIGN_TOP).gds \
                    BIST_ENABLE_NETLIST=$(RESET_FINAL).v \
                    BIST_ENABLE_SPEF=$(SIGNOFF_OUT)/banyoles_twc_reset/parasitics/slow_1p08V_125C.spef \
                    BIST_ENABLE_SPEF_FAST=$(SIGNOFF_OUT)/banyoles_twc_reset/parasitics/fast_1p32V_m40C.spef \
                    RESET_CLEAR_SPEF_slow=$(SIGNOFF_OUT)/banyoles_twc_reset/parasitics/slow_1p08V_125C.spef \
                    RESET_CLEAR_SPEF_fast=$(SIGNOFF_OUT)/banyoles_twc_reset/parasitics/fast_1p32V_m40C.spef

own-checks-reset: $(RESET_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-checks $(RESET_OWN_ARGS) OWN_CHECKS="$(OWN_CHECKS_RESET)"

# Own checks of the reset assertion change: those of release 1.3, run on its
# final layout and patched copy with the sign-off's extraction, the clear
# query with the change's exceptions, and the timed runs with the query's
# listed set, of which none may end OPEN.
OWN_CHECKS_ASSERT := $(OWN_CHECKS) macro-power base-layers bist-enable reset-start reset-x reset-transfer \
                     reset-clear clear-query clear-query-cases timed timed-cases
ASSERT_SIGNOFF    := $(SIGNOFF_OUT)/banyoles_twc_assert
ASSERT_OWN_ARGS   := OWN_DIR=build/own/banyoles_twc_assert OWN_FINAL=$(ASSERT_FINAL) \
                     OWN_DEF=$(ASSERT_BUILD)/$(DESIGN_TOP).def OWN_GDS=$(ASSERT_BUILD)/$(DESIGN_TOP).gds \
                     OWN_DESIGN=$(ASSERT_DESIGN) OWN_GATE_DIR=$(ASSERT_BUILD)/src/tests/gate \
                     OWN_SIGNOFF_DIR=$(ASSERT_SIGNOFF) OWN_START_GDS=$(RESET_BUILD)/$(DESIGN_TOP).gds \
                     RESET_COPY=$(ASSERT_BUILD)/src MACRO_POWER_CONFIG=$(SIGNOFF_ASSERT) \
                     BIST_ENABLE_NETLIST=$(ASSERT_FINAL).v BIST_ENABLE_SDC=$(ASSERT_BUILD)/src/constraints/bist.sdc \
                     BIST_ENABLE_SPEF=$(ASSERT_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                     BIST_ENABLE_SPEF_FAST=$(ASSERT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
                     RESET_CLEAR_SPEF_slow=$(ASSERT_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                     RESET_CLEAR_SPEF_fast=$(ASSERT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef RESET_CLEAR_SETUP=yes \
                     CLEAR_GATES=$(ASSERT_FINAL).gates \
                     TIMED_BENCH=$(ASSERT_BUILD)/src/tests/timed TIMED_RESET_ARGS=+assert_low=2 \
                     timed_reset_cases="all core link ring window4 window8 phases march first_write" \
                     TIMED_LISTED_slow=build/own/banyoles_twc_assert/clear/listed_slow.txt \
                     TIMED_LISTED_fast=build/own/banyoles_twc_assert/clear/listed_fast.txt TIMED_OPEN=none
own-checks-assert: $(ASSERT_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-checks $(ASSERT_OWN_ARGS) OWN_CHECKS="$(OWN_CHECKS_ASSERT)"
own-scan-assert: $(ASSERT_FINAL).odb $(ASSERT_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-scan $(ASSERT_OWN_ARGS)

# Own checks of the receive counter change: those of release 1.4 on its final
# layout and patched copy. The held gates and the core reset term are those
# of release 1.4, so the clear query takes their exceptions from its record.
OWN_CHECKS_COUNTS := $(OWN_CHECKS_ASSERT)
COUNTS_SIGNOFF    := $(SIGNOFF_OUT)/banyoles_twc_counts
COUNTS_OWN_ARGS   := OWN_DIR=build/own/banyoles_twc_counts OWN_FINAL=$(COUNTS_FINAL) \
                     OWN_DEF=$(COUNTS_BUILD)/$(DESIGN_TOP).def OWN_GDS=$(COUNTS_BUILD)/$(DESIGN_TOP).gds \
                     OWN_DESIGN=$(COUNTS_DESIGN) OWN_GATE_DIR=$(COUNTS_BUILD)/src/tests/gate \
                     OWN_SIGNOFF_DIR=$(COUNTS_SIGNOFF) OWN_START_GDS=$(ASSERT_BUILD)/$(DESIGN_TOP).gds \
                     RESET_COPY=$(COUNTS_BUILD)/src MACRO_POWER_CONFIG=$(SIGNOFF_COUNTS) \
                     BIST_ENABLE_NETLIST=$(COUNTS_FINAL).v BIST_ENABLE_SDC=$(COUNTS_BUILD)/src/constraints/bist.sdc \
                     BIST_ENABLE_SPEF=$(COUNTS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                     BIST_ENABLE_SPEF_FAST=$(COUNTS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
                     RESET_CLEAR_SPEF_slow=$(COUNTS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                     RESET_CLEAR_SPEF_fast=$(COUNTS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef RESET_CLEAR_SETUP=yes \
                     CLEAR_GATES=$(ASSERT_FINAL).gates \
                     TIMED_BENCH=$(COUNTS_BUILD)/src/tests/timed TIMED_RESET_ARGS=+assert_low=2 \
                     timed_reset_cases="all core link ring window4 window8 phases march first_write" \
                     TIMED_LISTED_slow=build/own/banyoles_twc_counts/clear/listed_slow.txt \
                     TIMED_LISTED_fast=build/own/banyoles_twc_counts/clear/listed_fast.txt TIMED_OPEN=none
own-checks-counts: $(COUNTS_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-checks $(COUNTS_OWN_ARGS) OWN_CHECKS="$(OWN_CHECKS_COUNTS)"
own-scan-counts: $(COUNTS_FINAL).odb $(COUNTS_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-scan $(COUNTS_OWN_ARGS)
own-scan-reset: $(RESET_FINAL).odb $(RESET_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-scan $(RESET_OWN_ARGS)

own-scan-eco: $(ECO_FINAL).odb $(ECO_BUILD)/src/.applied
	@$(MAKE) --no-print-directory own-scan $(ECO_OWN_ARGS)

# The verdict of a sign-off run: $(1) output folder. SIGNOFF OPEN and PARTIAL
# exit 0, so the report's verdict is read.
signoff_verdict = $(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
                    print("verdict of", sys.argv[1], verdict); sys.exit(verdict != "PASS")' $(1)/report.json

# A frozen release must end in SIGNOFF OPEN on its listed defect alone: the
# test_mode run of the bench and the coverage that it stops (EC-16).
signoff_open = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
                 other = {name: check["status"] for name, check in report["checks"].items() \
                          if check["status"] not in ("pass", "n/a")}; \
                 runs = [item["name"] for item in report["checks"]["bench"]["items"] if item["status"] != "pass"]; \
                 ok = report["verdict"] == "OPEN" and other == {"bench": "open", "coverage": "open"} \
                      and runs == ["run/test=test_mode"]; \
                 print("verdict of", sys.argv[1], report["verdict"], other, runs, "as listed" if ok else "NOT as listed"); \
                 sys.exit(not ok)' $(1)/report.json

# The sign-off command on releases 1.1 to 1.5 in turn, each followed by its
# own checks, which run beside the next release's sign-off, and the proofs of
# the final netlists of releases 1.3 to 1.5 beside the first. Every part runs
# even if an earlier one fails, and any failure fails the target. Releases 1.3
# to 1.5 must pass; the two frozen releases must end open on EC-16.
# SIGNOFF_ARGS=--record renews the five names' rows of runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: synth eco-synth reset-synth assert-synth counts-synth flow-gds eco-gds reset-gds assert-gds counts-gds views \
         pad-map-check $(ECO_PATHS)/after_slow.spef
	status=0; mkdir -p build/own; \
	$(MAKE) --no-print-directory equivalence-reset > build/own/equivalence_reset.log 2>&1 & equivalence=$$!; \
	$(MAKE) --no-print-directory equivalence-assert > build/own/equivalence_assert.log 2>&1 & assertion=$$!; \
	$(MAKE) --no-print-directory equivalence-counts > build/own/equivalence_counts.log 2>&1 & counts=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc || true; \
	$(call signoff_open,$(SIGNOFF_OUT)/banyoles_twc) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DIR=build/own/banyoles_twc > build/own/banyoles_twc.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_ECO) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc_eco || true; \
	$(call signoff_open,$(SIGNOFF_OUT)/banyoles_twc_eco) || status=1; \
	wait $$own || { echo "own checks of banyoles_twc failed"; status=1; }; \
	cat build/own/banyoles_twc.log; \
	$(MAKE) --no-print-directory own-checks-eco > build/own/banyoles_twc_eco.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_RESET) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc_reset || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/banyoles_twc_reset) || status=1; \
	wait $$own || { echo "own checks of banyoles_twc_eco failed"; status=1; }; \
	cat build/own/banyoles_twc_eco.log; \
	$(MAKE) --no-print-directory own-checks-reset > build/own/banyoles_twc_reset.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_ASSERT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc_assert || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/banyoles_twc_assert) || status=1; \
	wait $$own || { echo "own checks of banyoles_twc_reset failed"; status=1; }; \
	cat build/own/banyoles_twc_reset.log; \
	$(MAKE) --no-print-directory own-checks-assert > build/own/banyoles_twc_assert.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_COUNTS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/banyoles_twc_counts || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/banyoles_twc_counts) || status=1; \
	wait $$own || { echo "own checks of banyoles_twc_assert failed"; status=1; }; \
	cat build/own/banyoles_twc_assert.log; \
	$(MAKE) --no-print-directory own-checks-counts || { echo "own checks of banyoles_twc_counts failed"; status=1; }; \
	wait $$equivalence || { echo "equivalence of banyoles_twc_reset failed"; status=1; }; \
	tail -n 3 build/own/equivalence_reset.log; \
	wait $$assertion || { echo "equivalence of banyoles_twc_assert failed"; status=1; }; \
	tail -n 3 build/own/equivalence_assert.log; \
	wait $$counts || { echo "equivalence of banyoles_twc_counts failed"; status=1; }; \
	tail -n 3 build/own/equivalence_counts.log; \
	exit $$status

clean:
	rm -rf build/synth build/eco_synth build/reset_synth build/assert_synth build/counts_synth build/flow build/eco \
	  build/reset build/assert build/counts build/signoff build/own \
	  build/unit build/tests \
	  build/murphi build/views
