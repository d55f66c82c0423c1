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

# Field of the good run's log at one corner: corner, first two words, field
good_field() {
  awk -v first="$2" -v second="$3" -v field="$4" '$1 == first && $2 == second {print $field}' \
    $work/good/$1/bist_enable.log
}

# A case that must fail, with the line that it must print
expect_failure() {
  name=$1
  line=$2
  log=$3
  shift 3
  if check $name "$@"; then
    echo "case $name: FAIL (passed with $*)"
    failed=1
  elif grep -qF -- "$line" $log; then
    echo "case $name: PASS (fails as it must: $(grep -F -- "$line" $log | head -1))"
  else
    echo "case $name: FAIL (failed for another reason)"
    tail -5 $work/$name.make.log
    failed=1
  fi
}

# ============================================================================
# Views as they stand, both corners
# ============================================================================

if check good && [ -f $work/good/slow/bist_enable.log ] && [ -f $work/good/fast/bist_enable.log ]; then
  for corner in slow fast; do
    echo "case good: PASS at $corner ($(grep '^worst setup margin' $work/good/$corner/bist_enable.log);" \
      "$(grep '^worst hold margin' $work/good/$corner/bist_enable.log))"
  done
else
  echo "case good: FAIL"
  tail -20 $work/good.make.log
  failed=1
fi

# ============================================================================
# Bounds moved past the worst arrival
# ============================================================================

# Slow: setup bound 0.1 ns below the latest arrival
bound=$(good_field slow setup bound 3)
margin=$(good_field slow worst setup 4)
worst=$(good_field slow worst setup 7)
if [ -z "$bound" ] || [ -z "$margin" ] || [ -z "$worst" ]; then
  echo "case cut_slow: FAIL (no setup bound or worst margin at slow)"
  failed=1
else
  cut=$(awk -v bound=$bound -v margin=$margin 'BEGIN {printf "%.3f", bound - margin - 0.1}')
  expect_failure cut_slow "FAIL: $worst: A_BIST_EN settles" $work/cut_slow/slow/bist_enable.log \
    BIST_ENABLE_CORNERS=slow BIST_ENABLE_SETUP_BOUND=$cut
fi

# Fast: hold bound 0.1 ns above the earliest arrival
bound=$(good_field fast hold bound 3)
margin=$(good_field fast worst hold 4)
worst=$(good_field fast worst hold 7)
if [ -z "$bound" ] || [ -z "$margin" ] || [ -z "$worst" ]; then
  echo "case cut_fast: FAIL (no hold bound or worst margin at fast)"
  failed=1
else
  cut=$(awk -v bound=$bound -v margin=$margin 'BEGIN {printf "%.3f", bound + margin + 0.1}')
  expect_failure cut_fast "FAIL: $worst: A_BIST_EN changes" $work/cut_fast/fast/bist_enable.log \
    BIST_ENABLE_CORNERS=fast BIST_ENABLE_HOLD_BOUND=$cut
fi

# ============================================================================
# Wrong netlist count and missing fast extraction
# ============================================================================

for corner in slow fast; do
  expect_failure count_$corner "FAIL: 8 SRAM macros found, expected 9" $work/count_$corner/$corner/bist_enable.log \
    BIST_ENABLE_CORNERS=$corner BIST_ENABLE_MACROS=9
done

expect_failure no_fast "no fast extraction follows from" $work/no_fast.make.log \
  BIST_ENABLE_SPEF=$work/plain.spef

if [ $failed -eq 0 ]; then
  echo "BIST ENABLE CASES PASS"
else
  echo "BIST ENABLE CASES FAIL"
  exit 1
fi
