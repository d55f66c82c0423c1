# ------------------------------------------------------------------------------
# clear_query.mk    Clear paths of the domain resets, by class
# ------------------------------------------------------------------------------

# Included after views.mk, own.mk and reset.mk, whose Liberty sets, OWN_DIR,
# OWN_NETLIST, OWN_SIGNOFF_DIR and RESET_COPY it uses. The query reads the
# final netlist and the sign-off extraction, like the timed simulations.

ifndef clear_query_included
clear_query_included := 1

CLEAR_DIR        ?= $(OWN_DIR)/clear
CLEAR_NETLIST    ?= $(OWN_NETLIST)
CLEAR_SDC_DIR    ?= $(RESET_COPY)/constraints
CLEAR_SPEF_slow  ?= $(OWN_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
CLEAR_SPEF_fast  ?= $(OWN_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
CLEAR_THREADS    ?= 4
CLEAR_STA        ?= sta -threads $(CLEAR_THREADS) -no_splash -exit
CLEAR_CORNERS    ?= slow fast
CLEAR_MODES      ?= func func_march

# Core, link receive, link transmit and ring
CLEAR_RESET_COUNT := 4

# The second stages of the link receive, link transmit and ring reset
# synchronizers, and the registers of the core reset unit behind its
# synchronizer (reset_n_q, quiesce_q, elapsed[3:0], active, clear_issued)
CLEAR_SECOND_STAGE_COUNT := 3
CLEAR_CORE_LOGIC_COUNT   := 8

clear_runs = $(foreach corner,$(CLEAR_CORNERS),$(foreach mode,$(CLEAR_MODES),$(corner)_$(mode)))

# ==============================================================================
# Exceptions
# ==============================================================================

# Release 1.4 holds these clock gates closed during a core reset, each by an
# AND cell of spares in front of its enable. Naming the final layout's record
# of spare cells in CLEAR_GATES makes the exceptions generated from it the
# query's exceptions. Release 1.3 has none. The generator also stops on an
# AND cell in front of any other gate, so that every exception is named here.
CLEAR_GATES      ?=
CLEAR_GENERATED  := $(CLEAR_DIR)/exceptions.tsv
CLEAR_EXCEPTIONS ?= $(if $(CLEAR_GATES),$(CLEAR_GENERATED))
CLEAR_HELD_GATES := *.u_memory_gate.u_cell *.u_control_gate.u_cell \
                    $(foreach unit,write_sync read_pointer valid head count_core,*.u_rx_fifo.u_$(unit)_gate.u_cell) \
                    u_core.u_out_fifo.u_level_gate.u_cell u_core.u_hit_merger.u_unit_gate.u_cell \
                    u_core.u_correction_lane.u_stage1_gate.u_cell u_core.u_correction_lane.u_stage3_gate.u_cell \
                    u_core.u_out_fifo.u_dropped_gate.u_cell u_core.u_mailbox.u_command_gate.u_cell \
                    u_core.u_mailbox.u_response_gate.u_cell
CLEAR_HELD_COUNT := 33

# $(1) record, $(2) output file
clear_exceptions_run = $(PYTHON) scripts/timed/clear_exceptions.py --netlist $(CLEAR_NETLIST) --record $(1) \
  --liberty $(views_liberty_slow) $(views_bondpad_lib) --gates $(foreach gate,$(CLEAR_HELD_GATES),'$(gate)') \
  --count $(CLEAR_HELD_COUNT) --output $(2)

$(CLEAR_GENERATED): $(CLEAR_NETLIST) $(CLEAR_GATES) scripts/timed/clear_exceptions.py
	@test -n "$(CLEAR_GATES)" || { echo "own: CLEAR_GATES names no record of spare cells"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	$(call clear_exceptions_run,$(CLEAR_GATES),$@) > $(@D)/exceptions.log
	@tail -n 1 $(@D)/exceptions.log

# ==============================================================================
# Mode files
# ==============================================================================

# A mode file sources its neighbours from its own folder, so the folder is
# copied whole and func_march is written beside func.
$(CLEAR_DIR)/sdc/func.sdc: $(wildcard $(CLEAR_SDC_DIR)/*.sdc)
	@$(call own_require,$(CLEAR_SDC_DIR)/func.sdc)
	@mkdir -p $(@D)
	cp $(CLEAR_SDC_DIR)/*.sdc $(@D)/

# Mode func with the BIST enable register left free, so that a core reset
# during a march is timed
$(CLEAR_DIR)/sdc/func_march.sdc: $(CLEAR_DIR)/sdc/func.sdc scripts/timed/sdc_without_bist_case.py
	$(PYTHON) scripts/timed/sdc_without_bist_case.py $< $@

# ==============================================================================
# Query runs
# ==============================================================================

# One run: $(1) corner, $(2) mode, $(3) output folder, $(4) exceptions file.
# The run writes its report, listed set and counts, and its time in seconds.
clear_query_run = start=$$(date +%s); \
  CLEAR_LIBERTY="$(views_liberty_$(1)) $(views_bondpad_lib)" CLEAR_NETLIST=$(CLEAR_NETLIST) CLEAR_TOP=$(DESIGN_TOP) \
  CLEAR_SDC=$(CLEAR_DIR)/sdc/$(2).sdc CLEAR_SPEF=$(CLEAR_SPEF_$(1)) CLEAR_EXCEPTIONS=$(4) \
  CLEAR_CORNER=$(1) CLEAR_MODE=$(2) CLEAR_RESET_COUNT=$(CLEAR_RESET_COUNT) \
  CLEAR_SECOND_STAGE_COUNT=$(CLEAR_SECOND_STAGE_COUNT) CLEAR_CORE_LOGIC_COUNT=$(CLEAR_CORE_LOGIC_COUNT) \
  CLEAR_OUT=$(3)/clear_$(1)_$(2).rpt CLEAR_LISTED=$(3)/clear_$(1)_$(2).listed CLEAR_COUNTS=$(3)/clear_$(1)_$(2).counts \
  $(CLEAR_STA) scripts/timed/clear_query.tcl > $(3)/clear_$(1)_$(2).log 2>&1; status=$$?; \
  echo "$$(( $$(date +%s) - start ))" > $(3)/clear_$(1)_$(2).seconds; \
  test $$status -eq 0 || { tail -5 $(3)/clear_$(1)_$(2).log; echo "own: clear query $(1) $(2) failed"; exit 1; }; \
  tail -n 1 $(3)/clear_$(1)_$(2).log

define clear_run_rule
$(CLEAR_DIR)/clear_$(1)_$(2).rpt: $(CLEAR_DIR)/sdc/$(2).sdc scripts/timed/clear_query.tcl $(CLEAR_EXCEPTIONS)
	@$$(call own_require,$(CLEAR_NETLIST) $(CLEAR_SPEF_$(1)))
	@rm -f $$@
	@$$(call clear_query_run,$(1),$(2),$(CLEAR_DIR),$(CLEAR_EXCEPTIONS))

.PHONY: own-clear-query-$(1)-$(2)
own-clear-query-$(1)-$(2): $(CLEAR_DIR)/clear_$(1)_$(2).rpt
endef

$(foreach corner,slow fast,$(foreach mode,func func_march,$(eval $(call clear_run_rule,$(corner),$(mode)))))

# ==============================================================================
# Listed set of the timed runs
# ==============================================================================

# One file per corner: the first stages, held registers and data of both
# mode files, each line once, and the count line of func
$(CLEAR_DIR)/listed_%.txt: $(CLEAR_DIR)/clear_%_func.rpt $(CLEAR_DIR)/clear_%_func_march.rpt
	@rm -f $@
	@awk '$$1 == "listed" || $$1 == "held" || $$1 == "data" { if (!seen[$$0]++) print; next } \
	     FILENAME ~ /_func[.]listed$$/ && $$1 == "registers" { count = $$0 } \
	     END { if (count == "") exit 1; print count }' \
	  $(CLEAR_DIR)/clear_$*_func.listed $(CLEAR_DIR)/clear_$*_func_march.listed > $@.new
	@mv $@.new $@

.PHONY: own-clear-listed
own-clear-listed: $(foreach corner,$(CLEAR_CORNERS),$(CLEAR_DIR)/listed_$(corner).txt)
	@for corner in $(CLEAR_CORNERS); do \
	  printf "clear listed %-5s %s\n" $$corner "$$(awk '{ count[$$1]++ } END { printf "%d listed, %d held, %d data", \
	    count["listed"], count["held"], count["data"] }' $(CLEAR_DIR)/listed_$$corner.txt)"; \
	done

# ==============================================================================
# Summary
# ==============================================================================

# The table of one folder's runs, summed over the resets: $(1) folder, $(2)
# runs. Beside the classes it gives the TS-2 second stages, the worst slack
# of the core reset pad's paths, and the held registers that another clock
# reads, with those read there by a register that is not a listed first
# stage. The last line passes only when classes 1 to 5, the TS-2 second
# stages and the unlisted readers are zero in every run, every exception was
# applied with its term path met, and every pad path meets.
clear_query_summary = awk ' \
  $$1 == "counts" { key = $$2 " " $$3 " " $$6; if (!(key in seen)) { seen[key] = 1; order[++rows] = key } \
    for (class = 1; class <= 7; class++) { sum[key, class] += $$(6 + class); if (class <= 5) open += $$(6 + class) } } \
  $$1 == "second" { second[$$2 " " $$3] = $$4; stages += $$4; runs++ } \
  $$1 == "exceptions" { faults += $$6 } \
  $$1 == "port" { pad[$$2 " " $$3 " setup"] = $$6; pad[$$2 " " $$3 " hold"] = $$8 } \
  $$1 == "port_faults" { pad_faults += $$4 } \
  $$1 == "dual" { dual[$$2 " " $$3 " " $$4] = $$5; bad[$$2 " " $$3 " " $$4] = $$7; unlisted += $$7 } \
  END { printf "%-6s %-11s %-6s %6s %6s %6s %6s %6s %6s %6s %6s %8s %6s %6s\n", "corner", "mode", "check", \
          "1", "2", "3", "4", "5", "6", "7", "TS-2", "pad", "7&4", "unl"; \
        for (line = 1; line <= rows; line++) { split(order[line], part, " "); \
          printf "%-6s %-11s %-6s", part[1], part[2], part[3]; \
          for (class = 1; class <= 7; class++) printf " %6d", sum[order[line], class]; \
          printf " %6d %8s %6d %6d\n", second[part[1] " " part[2]], pad[order[line]], dual[order[line]], bad[order[line]] } \
        if (rows == 0) { print "CLEAR QUERY FAIL: no counts"; exit 1 } \
        if (open + stages + faults + pad_faults + unlisted > 0) { \
          printf "CLEAR QUERY FAIL: %d endpoints in classes 1 to 5, %d TS-2 second stages, %d exceptions with a fault, " \
            "%d pad paths missing, %d held registers read by unlisted registers, over %d runs\n", \
            open, stages, faults, pad_faults, unlisted, runs; exit 1 } \
        print "CLEAR QUERY PASS" }' \
  $(foreach run,$(2),$(1)/clear_$(run).counts)

.PHONY: own-clear-query
# The runs are independent, so they run side by side.
CLEAR_JOBS ?= 4

own-clear-query:
	@$(MAKE) --no-print-directory -j $(CLEAR_JOBS) $(foreach run,$(clear_runs),$(CLEAR_DIR)/clear_$(run).rpt)
	@for run in $(clear_runs); do \
	  printf "clear query %-16s %4s s  %s\n" $$run "$$(cat $(CLEAR_DIR)/clear_$$run.seconds)" \
	    "$$(tail -n 1 $(CLEAR_DIR)/clear_$$run.rpt | sed 's/^clear query [^:]*: //')"; \
	done
	@$(call clear_query_summary,$(CLEAR_DIR),$(clear_runs)) | tee $(CLEAR_DIR)/summary.txt; exit $${PIPESTATUS[0]}

# ==============================================================================
# Failing cases
# ==============================================================================

# The query must stop on an exception whose clock gate is not in the
# netlist. An exception whose term pin is not on a reset net must be
# reported and not applied, and must fail the summary. In release 1.3 that
# exception names the NAND that drives the enable of channel b's control
# gate, and in release 1.4 it is the first generated exception with its
# enable and term pins swapped. With a record of spare cells, the generator
# must also stop on a record whose AND cell is an inverter. The query cases
# run at slow in mode func.
CLEAR_CASE_GATE   := u_core.u_bank_array.u_channel_b.u_control_gate.u_cell
CLEAR_CASE_AND    := _14116_
CLEAR_CASE_DIR    := $(CLEAR_DIR)/cases

.PHONY: own-clear-query-cases
own-clear-query-cases: $(CLEAR_DIR)/sdc/func.sdc $(if $(CLEAR_GATES),$(CLEAR_GENERATED))
	@$(call own_require,$(CLEAR_NETLIST) $(CLEAR_SPEF_slow))
	@rm -rf $(CLEAR_CASE_DIR); mkdir -p $(CLEAR_CASE_DIR)/gate $(CLEAR_CASE_DIR)/term
	@printf '%s\t%s\t%s\t%s\t%s\n' u_core.no_such_gate '$(CLEAR_CASE_AND)' B A 'gate that is not in the netlist' \
	  > $(CLEAR_CASE_DIR)/gate.tsv
	@if [ -n "$(CLEAR_GATES)" ]; then \
	  awk -F '\t' -v OFS='\t' '!/^#/ { print $$1, $$2, $$4, $$3, "enable and term swapped"; exit }' $(CLEAR_GENERATED); \
	else \
	  printf '%s\t%s\t%s\t%s\t%s\n' '$(CLEAR_CASE_GATE)' '$(CLEAR_CASE_AND)' B A 'term pin off the reset net'; \
	fi > $(CLEAR_CASE_DIR)/term.tsv
	@status=0; \
	if ($(call clear_query_run,slow,func,$(CLEAR_CASE_DIR)/gate,$(CLEAR_CASE_DIR)/gate.tsv)) \
	    > $(CLEAR_CASE_DIR)/gate.log 2>&1; then \
	  echo "case gate: FAIL (the query ran)"; status=1; \
	elif grep -q 'u_core.no_such_gate is not a clock gate' $(CLEAR_CASE_DIR)/gate/clear_slow_func.log; then \
	  echo "case gate: PASS (stops as it must)"; grep -h 'is not a clock gate' $(CLEAR_CASE_DIR)/gate/clear_slow_func.log \
	    | sed 's/^/    /'; \
	else echo "case gate: FAIL (stopped for another reason)"; tail -3 $(CLEAR_CASE_DIR)/gate.log; status=1; fi; \
	if ! ($(call clear_query_run,slow,func,$(CLEAR_CASE_DIR)/term,$(CLEAR_CASE_DIR)/term.tsv)) \
	    > $(CLEAR_CASE_DIR)/term.log 2>&1; then \
	  echo "case term: FAIL (the query stopped)"; tail -3 $(CLEAR_CASE_DIR)/term.log; status=1; \
	elif ! grep -q 'NOT APPLIED: .* is not on a domain reset net' $(CLEAR_CASE_DIR)/term/clear_slow_func.rpt; then \
	  echo "case term: FAIL (the wrong term is not reported)"; status=1; \
	else \
	  $(call clear_query_summary,$(CLEAR_CASE_DIR)/term,slow_func) > $(CLEAR_CASE_DIR)/term_summary.txt 2>&1; \
	  summary=$$?; \
	  if [ $$summary -ne 0 ] && tail -n 1 $(CLEAR_CASE_DIR)/term_summary.txt | grep -q ' 1 exceptions with a fault,'; then \
	    echo "case term: PASS (reported, and the summary fails)"; \
	    grep -h 'NOT APPLIED' $(CLEAR_CASE_DIR)/term/clear_slow_func.rpt | sed 's/^/    /'; \
	    tail -n 1 $(CLEAR_CASE_DIR)/term_summary.txt | sed 's/^/    /'; \
	  else echo "case term: FAIL (the summary does not count it)"; status=1; fi; \
	fi; \
	if [ -n "$(CLEAR_GATES)" ]; then \
	  inverter=$$(awk -F '\t' '$$1 ~ / enable inverter$$/ { name = $$2 } END { print name }' $(CLEAR_GATES)); \
	  awk -F '\t' -v OFS='\t' -v inverter="$$inverter" \
	    '!done && $$1 ~ / enable (mux|nand)$$/ { $$2 = inverter; done = 1 } { print }' \
	    $(CLEAR_GATES) > $(CLEAR_CASE_DIR)/record.gates; \
	  if ($(call clear_exceptions_run,$(CLEAR_CASE_DIR)/record.gates,$(CLEAR_CASE_DIR)/record.tsv)) \
	      > $(CLEAR_CASE_DIR)/record.log 2>&1; then \
	    echo "case record: FAIL (the generator wrote $(CLEAR_CASE_DIR)/record.tsv)"; status=1; \
	  elif grep -q ": $$inverter is a sg13g2_inv_[0-9]*, not a" $(CLEAR_CASE_DIR)/record.log; then \
	    echo "case record: PASS (the generator stops as it must)"; \
	    grep -h '^$(CLEAR_CASE_DIR)/record.gates: ' $(CLEAR_CASE_DIR)/record.log | sed 's/^/    /'; \
	  else echo "case record: FAIL (stopped for another reason)"; tail -3 $(CLEAR_CASE_DIR)/record.log; status=1; fi; \
	else \
	  echo "case record: not run, CLEAR_GATES names no record of spare cells"; \
	fi; \
	test $$status -eq 0 && echo "CLEAR QUERY CASES PASS" || { echo "CLEAR QUERY CASES FAIL"; exit 1; }

endif
