#!/bin/sh
# ----------------------------------------------------------------------------
# run_lane.sh    Lint and run the correction lane unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_lane.sh [+seed=N]

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=build/unit/lane
mkdir -p "$build"

# Lint
for top in horner_step phase_tracker correction_lane; do
  if ! verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $top \
      rtl/horner_step.sv rtl/phase_tracker.sv rtl/correction_lane.sv \
      rtl/clock_gate.sv tests/unit/cell_models.sv > "$build/lint_$top.log" 2>&1; then
    cat "$build/lint_$top.log"
    echo "correction_lane: lint of $top failed"
    exit 1
  fi
done

# Simulation
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module correction_lane_tb -Mdir "$build" -o correction_lane_tb \
    -f tests/unit/correction_lane.f > "$build/build.log" 2>&1; then
  echo "correction_lane: build failed, see $build/build.log"
  exit 1
fi
if "$build/correction_lane_tb" "$@" > "$build/run.log" 2>&1 && grep -q "^PASS" "$build/run.log"; then
  grep -v "^- " "$build/run.log"
  echo "correction_lane: PASS"
else
  tail -n 20 "$build/run.log"
  echo "correction_lane: FAIL"
  exit 1
fi
