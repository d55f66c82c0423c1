#!/bin/sh
# ----------------------------------------------------------------------------
# reset_x_cases.sh    Four-state reset test on a release and an earlier one
# ----------------------------------------------------------------------------

# Usage: reset_x_cases.sh GATE_DIR NETLIST NETLIST_BEFORE OUTDIR
# The four-state start of a release's tests must pass on that release's
# netlist and must fail on release 1.2's.

set -u

gate_dir=${1:?gate folder}
changed=${2:?netlist of the release}
frozen=${3:?netlist of release 1.2}
outdir=${4:?output folder}

mkdir -p "$outdir"

if ! sh "$gate_dir/reset_x.sh" "$changed" "$outdir/changed" > "$outdir/changed.log" 2>&1; then
  tail -n 20 "$outdir/changed.log"
  echo "reset_x_cases: the four-state start fails on $changed"
  exit 1
fi
tail -n 1 "$outdir/changed.log"

sh "$gate_dir/reset_x.sh" "$frozen" "$outdir/frozen" > "$outdir/frozen.log" 2>&1
status=$?
tail -n 3 "$outdir/frozen.log"
if [ "$status" -ne 1 ]; then
  echo "reset_x_cases: the four-state start does not fail on $frozen (exit $status)"
  exit 1
fi
echo "reset_x_cases: passes on $changed and fails on $frozen, as it must"
