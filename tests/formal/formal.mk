# ------------------------------------------------------------------------------
# formal.mk    Receive FIFO miters against its mutants
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================

FORMAL_BUILD    := build/formal
FORMAL_SOURCE   := tests/formal
FORMAL_JOB      := rx_fifo_mutants.sby

# Each task stops itself after 1200 s (the job's timeout). With two tool
# processes at a time, two such rounds fit in the wall time of a run.
FORMAL_WALL_S   := 2600

# RX_DEPTH of the receive FIFOs in twc_core, which the job must elaborate
FORMAL_RX_DEPTH := $(shell sed -n 's/^ *parameter int RX_DEPTH *= *\([0-9]*\).*/\1/p' rtl/twc_core.sv)

# Mutants written from the RTL, and the job tasks that read them
MUTANT_FILES    := settled_safe_stuck_1 count_toggle_no_reset
MUTANT_TASKS    := settled_safe settled_safe_rates count_toggle count_toggle_rates
CASE_FILES      := read_pointer_bit
CASE_TASKS      := read_pointer

# ==============================================================================
# Miters
# ==============================================================================

.PHONY: mutant-proofs mutant-proofs-cases

# Every task expects a counterexample, and the job exits 0 only when each
# ends in one. sby -j 2 runs at most two tool processes at once, which keeps
# the run within four threads.
mutant-proofs:
	@$(call formal_run,$(MUTANT_FILES),$(MUTANT_TASKS),2,mutant-proofs)

# The read pointer mutant is killed by the bench, so its miter must fail too.
mutant-proofs-cases:
	@$(call formal_run,$(CASE_FILES),$(CASE_TASKS),1,mutant-proofs-cases)

# $(1) mutants, $(2) tasks, $(3) tasks at a time, $(4) log name
define formal_run
grep -q -- "-G RX_DEPTH=$(FORMAL_RX_DEPTH) " $(FORMAL_SOURCE)/$(FORMAL_JOB) \
  || { echo "formal: $(FORMAL_JOB) does not elaborate RX_DEPTH $(FORMAL_RX_DEPTH) of twc_core"; exit 1; }; \
mkdir -p $(FORMAL_BUILD); \
for mutant in $(1); do \
  python3 $(FORMAL_SOURCE)/mutate_rx_fifo.py $$mutant rtl/rx_fifo.sv $(FORMAL_BUILD)/$$mutant.sv || exit 1; \
done; \
cd $(FORMAL_SOURCE); \
timeout $(FORMAL_WALL_S) sby -f -j $(3) --prefix ../../$(FORMAL_BUILD)/rx_fifo $(FORMAL_JOB) $(2) \
  > ../../$(FORMAL_BUILD)/$(4).log 2>&1; \
status=$$?; \
grep -h "summary: .*returned\|failed assertion\|counterexample trace\|DONE" ../../$(FORMAL_BUILD)/$(4).log; \
exit $$status
endef
