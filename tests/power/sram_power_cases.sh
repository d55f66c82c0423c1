#!/bin/sh
# ----------------------------------------------------------------------------
# sram_power_cases.sh    SRAM power script on good and bad inputs
# ----------------------------------------------------------------------------

set -u

cases=tests/cases/sram_power
work=build/tests/sram_power
lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
failed=0
mkdir -p $work

run() {
  python3 scripts/signoff/sram_power.py --events "$1" --netlist $cases/netlist.v --liberty $libraries \
    --workload full_load --corner typ --min-accesses "$2" --report $work/report.sram > $work/out.log 2>&1
}

# Good input: the sum below is worked by hand from the typical Liberty files.
# Coefficient macro: 100 reads x 68.8967 pJ, 10 writes x 80.0160 pJ, 50 edges
# with A_REN alone x 0.3537 pJ and 20 address rises with A_MEN x 0.0098 pJ in
# 1 us, plus 396.0310 nW leakage. Parameter macro: 100 reads x 26.0060 pJ in
# 1 us, plus 99.0077 nW. Together 10.308806 mW.
if run $cases/events.log 1 && awk '$1 == "total_W" { found = 1; exit !($2 > 1.03088e-2 && $2 < 1.03089e-2) }
                                   END { exit !found }' $work/report.sram; then
  echo "case good: PASS"
else
  echo "case good: FAIL"; cat $work/out.log; failed=1
fi

# Each bad input must be refused with its own message.
expect_refusal() {
  name=$1 message=$2 events=$3 minimum=$4
  if run "$events" "$minimum"; then
    echo "case $name: FAIL (accepted)"; failed=1
  elif grep -q "$message" $work/out.log; then
    echo "case $name: PASS ($(cat $work/out.log))"
  else
    echo "case $name: FAIL (wrong message)"; cat $work/out.log; failed=1
  fi
}

grep -v 'u_param' $cases/events.log > $work/missing_macro.log
expect_refusal missing_macro "no count of u_core.u_param.u_macro" $work/missing_macro.log 1

sed -E 's/(A_CLK (rise|fall)) .*/\1 0 0 0 0 0 0 0 0/' $cases/events.log > $work/no_access.log
expect_refusal no_access "0 SRAM accesses" $work/no_access.log 1

grep -v 'ACTIVITY WINDOW' $cases/events.log > $work/no_window.log
expect_refusal no_window "no activity window" $work/no_window.log 0

sed 's/A_DIN rise 0 0 0 0 0 0 0 0/A_DIN rise 0 0 0/' $cases/events.log > $work/short_line.log
expect_refusal short_line "cannot read" $work/short_line.log 0

grep -v 'A_DIN rise' $cases/events.log > $work/missing_pin.log
expect_refusal missing_pin "no rise count of A_DIN" $work/missing_pin.log 0

sed 's/A_CLK rise 0 50 0 0 0 100 10 0/A_CLK rise 0 50 0 0 0 100 10 0\nSRAM EVENTS banyoles_twc_tb.dut.u_core.u_extra.u_access A_CLK rise 0 0 0 0 0 1 0 0/' \
  $cases/events.log > $work/extra_macro.log
expect_refusal extra_macro "is not an SRAM of" $work/extra_macro.log 0

if [ $failed -eq 0 ]; then
  echo "SRAM POWER CASES PASS"
else
  echo "SRAM POWER CASES FAIL"
  exit 1
fi
