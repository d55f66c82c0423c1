#!/bin/sh
# ----------------------------------------------------------------------------
# run_periphery.sh    Build and run the periphery unit testbenches
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_periphery.sh [NAME ...]
# Each NAME has a file list tests/unit/NAME.f and a top module NAME_tb.

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

names="$*"
if [ -z "$names" ]; then
  names="rx_fifo out_fifo mailbox core_reset"
fi

status=0
for name in $names; do
  build="build/unit/periphery/$name"
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "${name}_tb" -Mdir "$build" -o "${name}_tb" \
      -f "tests/unit/$name.f" > "$build/build.log" 2>&1; then
    echo "$name: build failed, see $build/build.log"
    status=1
    continue
  fi
  if "$build/${name}_tb" > "$build/run.log" 2>&1 && grep -q "^PASS" "$build/run.log"; then
    grep "_tb:" "$build/run.log"
    echo "$name: PASS"
  else
    tail -n 20 "$build/run.log"
    echo "$name: FAIL"
    status=1
  fi
done
exit $status
