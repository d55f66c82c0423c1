#!/bin/sh
# ----------------------------------------------------------------------------
# bist_enable_cases.sh    BIST enable window check, good and cut
# ----------------------------------------------------------------------------

make_command=${1:?make command that reads bist_enable.mk}
work=${2:-build/tests/bist_enable}
failed=0
mkdir -p $work

check() {
  name=$1
  shift
  $make_command own-bist-enable BIST_ENABLE_DIR=$work/$name "$@" > $work/$name.make.log 2>&1
}

# Views as they stand
if check good; then
  echo "case good: PASS ($(grep '^worst setup margin' $work/good/bist_enable.log))"
else
  echo "case good: FAIL"
  tail -20 $work/good.make.log
  failed=1
fi

# Bound cut 0.1 ns below the worst difference, so that at least the worst macro fails
bound=$(awk '$1 == "setup" && $2 == "bound" {print $3}' $work/good/bist_enable.log)
margin=$(awk '$1 == "worst" && $2 == "setup" {print $4}' $work/good/bist_enable.log)
worst=$(awk '$1 == "worst" && $2 == "setup" {print $7}' $work/good/bist_enable.log)
if [ -z "$bound" ] || [ -z "$margin" ] || [ -z "$worst" ]; then
  echo "case cut: FAIL (no bound or worst margin in $work/good/bist_enable.log)"
  failed=1
else
  cut=$(awk -v bound=$bound -v margin=$margin 'BEGIN {printf "%.3f", bound - margin - 0.1}')
  if check cut BIST_ENABLE_SETUP_BOUND=$cut; then
    echo "case cut: FAIL (passed with the bound at $cut ns)"
    failed=1
  elif grep -qF "FAIL: $worst: A_BIST_EN settles" $work/cut/bist_enable.log; then
    echo "case cut: PASS (fails as it must at $cut ns: $(grep -F "FAIL: $worst" $work/cut/bist_enable.log))"
  else
    echo "case cut: FAIL (failed for another reason)"
    tail -5 $work/cut.make.log
    failed=1
  fi
fi

# One macro more expected than the netlist holds
if check count BIST_ENABLE_MACROS=9; then
  echo "case count: FAIL (passed with 9 macros expected)"
  failed=1
elif grep -q '^FAIL: 8 SRAM macros found, expected 9' $work/count/bist_enable.log; then
  echo "case count: PASS (fails as it must: $(grep '^FAIL: 8 SRAM' $work/count/bist_enable.log))"
else
  echo "case count: FAIL (failed for another reason)"
  tail -5 $work/count.make.log
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "BIST ENABLE CASES PASS"
else
  echo "BIST ENABLE CASES FAIL"
  exit 1
fi
