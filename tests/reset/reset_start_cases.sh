#!/bin/sh
# ----------------------------------------------------------------------------
# reset_start_cases.sh    Random-start reset test on a release and an earlier one
# ----------------------------------------------------------------------------

# Usage: reset_start_cases.sh GATE_DIR NETLIST NETLIST_BEFORE OUTDIR
# The random-start runner of a release's tests must pass on that release's
# netlist and must fail on the earlier one: release 1.3's on release 1.2,
# whose synchronizers and core reset sequence have no reset, and release
# 1.4's on release 1.3, whose link and ring domains enter reset one edge
# early. Each uses the first SEEDS starts (3 unless set).

set -u

gate_dir=${1:?gate folder}
changed=${2:?netlist of the release}
frozen=${3:?netlist of the earlier release}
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
echo "reset_start_cases: passes on $changed and fails on $frozen, as it must"
