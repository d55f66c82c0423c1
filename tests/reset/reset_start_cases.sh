#!/bin/sh
# ----------------------------------------------------------------------------
# reset_start_cases.sh    Random-start reset test on release 1.3 and 1.2
# ----------------------------------------------------------------------------

# Usage: reset_start_cases.sh GATE_DIR NETLIST_1_3 NETLIST_1_2 OUTDIR
# The random-start runner must pass on release 1.3's netlist and must fail
# on release 1.2's, whose synchronizers and core reset sequence have no
# reset. Each uses the first SEEDS starts (3 unless set).

set -u

gate_dir=${1:?gate folder}
changed=${2:?netlist of release 1.3}
frozen=${3:?netlist of release 1.2}
outdir=${4:?output folder}
seeds=${SEEDS:-3}

mkdir -p "$outdir"

if ! sh "$gate_dir/reset_start.sh" "$changed" "$outdir/changed" "$seeds" > "$outdir/changed.log" 2>&1; then
  cat "$outdir/changed.log"
  echo "reset_start_cases: the random start fails on $changed"
  exit 1
fi
grep -E '^(core|link|ring|all) ' "$outdir/changed.log"

sh "$gate_dir/reset_start.sh" "$frozen" "$outdir/frozen" "$seeds" > "$outdir/frozen.log" 2>&1
status=$?
grep -E '^(core|link|ring|all) ' "$outdir/frozen.log"
if [ "$status" -eq 0 ] || [ "$status" -eq 2 ] || ! grep -qE '^(core|link|ring|all) +[0-9]+ pass +[1-9]' "$outdir/frozen.log"; then
  tail -n 5 "$outdir/frozen.log"
  echo "reset_start_cases: the random start does not fail on $frozen (exit $status)"
  exit 1
fi
echo "reset_start_cases: passes on release 1.3 and fails on release 1.2, as it must"
