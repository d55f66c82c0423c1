# ------------------------------------------------------------------------------
# macro_power.mk    SRAM power added per macro kind at sign-off
# ------------------------------------------------------------------------------

# Included after own.mk, whose OWN_DIR and OWN_SIGNOFF_DIR it uses.

MACRO_POWER_CONFIG       ?= signoff/banyoles_twc_reset.toml
MACRO_POWER_SRAM         ?= $(OWN_DIR)/power/full_load.typ.sram
MACRO_POWER_SIGNOFF      ?= $(OWN_SIGNOFF_DIR)
MACRO_POWER_REPORT       ?= $(OWN_DIR)/macro_power.rpt
MACRO_POWER_CASES_DIR    ?= build/tests/macro_power

# Rounding of the configured values to 0.001 mW stays well inside this, and
# 0.005 mW per macro is 0.2% of the full-load figure over all eight.
MACRO_POWER_TOLERANCE_MW := 0.005

.PHONY: own-macro-power macro-power-cases

own-macro-power:
	@$(call own_require,$(MACRO_POWER_CONFIG) $(MACRO_POWER_SRAM) $(MACRO_POWER_SIGNOFF)/report.json \
	  $(MACRO_POWER_SIGNOFF)/power/instances.tsv)
	@mkdir -p $(dir $(MACRO_POWER_REPORT))
	$(PYTHON) scripts/signoff/macro_power.py --sram $(MACRO_POWER_SRAM) \
	  --instances $(MACRO_POWER_SIGNOFF)/power/instances.tsv --signoff-report $(MACRO_POWER_SIGNOFF)/report.json \
	  --config $(MACRO_POWER_CONFIG) --tolerance-mw $(MACRO_POWER_TOLERANCE_MW) --report $(MACRO_POWER_REPORT)

# The check must pass on the configuration as it stands and fail on a copy
# with the coefficient banks' value moved by 0.1 mW.
macro-power-cases:
	@$(call own_require,$(MACRO_POWER_CONFIG))
	@mkdir -p $(MACRO_POWER_CASES_DIR)
	@awk '$$1 == "RM_IHPSG13_1P_512x64_c2_bm_bist" && $$2 == "=" { printf "%s = %.3f\n", $$1, $$3 + 0.1; moved++; next } \
	  { print } END { exit moved != 1 }' $(MACRO_POWER_CONFIG) > $(MACRO_POWER_CASES_DIR)/moved.toml \
	  || { echo "case moved: FAIL (no value of RM_IHPSG13_1P_512x64_c2_bm_bist in $(MACRO_POWER_CONFIG))"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-macro-power \
	  MACRO_POWER_REPORT=$(MACRO_POWER_CASES_DIR)/good.rpt > $(MACRO_POWER_CASES_DIR)/good.log 2>&1 \
	  && echo "case good: PASS" || { echo "case good: FAIL"; tail -5 $(MACRO_POWER_CASES_DIR)/good.log; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-macro-power \
	  MACRO_POWER_CONFIG=$(MACRO_POWER_CASES_DIR)/moved.toml MACRO_POWER_REPORT=$(MACRO_POWER_CASES_DIR)/moved.rpt \
	  > $(MACRO_POWER_CASES_DIR)/moved.log 2>&1; then \
	  echo "case moved: FAIL (passed with a moved value)"; exit 1; \
	elif grep -q '^FAIL: RM_IHPSG13_1P_512x64_c2_bm_bist: macro_mw' $(MACRO_POWER_CASES_DIR)/moved.rpt; then \
	  echo "case moved: PASS (fails as it must: $$(grep '^FAIL: RM_IHPSG13_1P_512x64' $(MACRO_POWER_CASES_DIR)/moved.rpt))"; \
	else \
	  echo "case moved: FAIL (failed for another reason)"; tail -5 $(MACRO_POWER_CASES_DIR)/moved.log; exit 1; \
	fi
	@echo "MACRO POWER CASES PASS"
