#!/bin/sh
# ----------------------------------------------------------------------------
# power_table_cases.sh    Power table script on good and bad inputs
# ----------------------------------------------------------------------------

set -u

cases=tests/cases/release_tables/power
work=build/tests/power_table
kit=${PDK_ROOT:-/opt/pdk}
failed=0
rm -rf $work
mkdir -p $work

# Fresh copy of the good case, with the kit's Liberty paths filled in
copy_case() {
  rm -rf $work/$1
  cp -r $cases $work/$1
  sed -i "s|@PDK_ROOT@|$kit|" $work/$1/*.power $work/$1/*.sram
}

table() {
  python3 scripts/signoff/power_table.py --run "R1, commit 0000000" --power-dir $work/$1 \
    --signoff-report $work/$1/signoff/report.json --ir-dir $work/$1/signoff/ir --def $work/$1/layout.def \
    --idle-limit 0.15 --one-port-limit 0.50 --min-annotated 0.95 --ir-limit 0.02 --ir-load-scale 1.25 \
    --core-mhz 115.0 --output $work/$1.rst > $work/$1.log 2>&1
}

# A case that must fail, with the message that it must print
expect_failure() {
  if table $1; then
    echo "case $1: FAIL (passed)"
    failed=1
  elif grep -qF -- "$2" $work/$1.log; then
    echo "case $1: PASS (fails as it must: $(cat $work/$1.log))"
  else
    echo "case $1: FAIL (failed for another reason)"
    cat $work/$1.log
    failed=1
  fi
}

# ============================================================================
# Good input
# ============================================================================

# Additions by hand: 1.0 - 0.3 and 0.4 - 0.1 mW per macro. Load 3 + 4 + 2 mW
# of cells and 5.6 mW of SRAMs.
copy_case good
if table good &&
   grep -qE '^coefficient +RM_IHPSG13_1P_512x64_c2_bm_bist +4 +1\.000 +0\.300 +0\.700$' $work/good.rst &&
   grep -qE '^parameter +RM_IHPSG13_1P_256x32_c2_bm_bist +4 +0\.400 +0\.100 +0\.300$' $work/good.rst &&
   grep -qE '^Sum +14\.600 ' $work/good.rst &&
   grep -qE '^VDD +14\.60 +2\.40 +0\.200% +1\.6% +pass$' $work/good.rst &&
   grep -qE '^VSS +14\.60 +3\.60 +0\.300% +1\.6% +pass$' $work/good.rst &&
   ! grep -q '~' $work/good.rst; then
  echo "case good: PASS"
else
  echo "case good: FAIL"
  cat $work/good.log
  sed -n '/^5\. Static/,/^6\. SRAM/p' $work/good.rst 2>/dev/null
  failed=1
fi

# ============================================================================
# Bad input
# ============================================================================

# Drop over the limit at full load
copy_case over
sed -i 's|"0.3 % (at most 1.6), 3.6 mV|"1.7 % (at most 1.6), 20.4 mV|' $work/over/signoff/report.json
sed -i 's|3.60e-03 V|2.04e-02 V|' $work/over/signoff/ir/VSS.log
if table over && grep -qE '^VSS +14\.60 +20\.40 +1\.700% +1\.6% +fail$' $work/over.rst; then
  echo "case over: PASS (fails as it must: $(grep -E '^VSS' $work/over.rst))"
else
  echo "case over: FAIL (no failing VSS row)"
  cat $work/over.log
  failed=1
fi

# Sign-off over the whole workload, as before the window was set
copy_case no_window
sed -i '/activity is counted from/d; s|glitch power is left out",|glitch power is left out"|' $work/no_window/signoff/report.json
expect_failure no_window "gives no power window"

# Sign-off window of another length
copy_case other_window
sed -i 's|counted from 1000 to 11000 ns|counted from 1000 to 12000 ns|' $work/other_window/signoff/report.json
expect_failure other_window "power window of 11000 ns, not the full_load window of 10000 ns"

# Sign-off of another layout
copy_case other_layout
echo "# moved" >> $work/other_layout/layout.def
expect_failure other_layout "the sign-off analysed another layout"

# IR load that is not the power check's
copy_case other_load
sed -i 's|1.460e-02 W|8.210e-03 W|' $work/other_load/signoff/ir/VDD.log
expect_failure other_load "VDD analysed"

if [ $failed -eq 0 ]; then
  echo "POWER TABLE CASES PASS"
else
  echo "POWER TABLE CASES FAIL"
  exit 1
fi
