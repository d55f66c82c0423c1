#!/bin/sh
# ----------------------------------------------------------------------------
# spares_cases.sh    Spare cell check on the layouts and faulty copies
# ----------------------------------------------------------------------------

set -u

placed=${FLOW_PLACED:-build/flow/5_place}.def
final=${FLOW_FINAL:-build/eco/9_eco}.def
start=${START_DEF:-build/flow/8_finish.def}
changes=flow/eco_changes.tsv
work=build/tests/spares
failed=0
mkdir -p $work

check() {
  python3 scripts/check_spares.py --def "$1" --settings flow/settings.tcl > $work/out.log 2>&1
}

# The final layout is checked against the change list, whose spares it uses.
check_final() {
  python3 scripts/check_spares.py --def "$1" --settings flow/settings.tcl --changes $changes \
    --start $start > $work/out.log 2>&1
}

if check $placed; then
  echo "case placed: PASS ($(tail -n 1 $work/out.log))"
else
  echo "case placed: FAIL"; cat $work/out.log; failed=1
fi

if check_final $final; then
  echo "case final: PASS ($(head -n 1 $work/out.log))"
else
  echo "case final: FAIL"; cat $work/out.log; failed=1
fi

# Each faulty copy must be refused with its own message.
expect_refusal() {
  fault=$1 message=$2
  if ! python3 tests/spares/break_def.py --def $placed --fault $fault --group 36 --output $work/$fault.def; then
    echo "case $fault: FAIL (no faulty copy)"; failed=1; return
  fi
  if check $work/$fault.def; then
    echo "case $fault: FAIL (accepted)"; failed=1
  elif grep -q "$message" $work/out.log; then
    echo "case $fault: PASS ($(grep -m 1 "$message" $work/out.log))"
  else
    echo "case $fault: FAIL (wrong message)"; cat $work/out.log; failed=1
  fi
}

expect_refusal group  "from a group"
expect_refusal output "drives"
expect_refusal clock  "is clocked"

# A used spare of the change list that has lost its output connection
if python3 tests/spares/break_def.py --def $final --fault unhooked --group 19 --output $work/unhooked.def; then
  if check_final $work/unhooked.def; then
    echo "case unhooked: FAIL (accepted)"; failed=1
  elif grep -q "spare_19_mux_0.*not connected" $work/out.log; then
    echo "case unhooked: PASS ($(grep -m 1 "spare_19_mux_0" $work/out.log))"
  else
    echo "case unhooked: FAIL (wrong message)"; cat $work/out.log; failed=1
  fi
else
  echo "case unhooked: FAIL (no faulty copy)"; failed=1
fi

if [ $failed -eq 0 ]; then
  echo "SPARES CASES PASS"
else
  echo "SPARES CASES FAIL"
  exit 1
fi
