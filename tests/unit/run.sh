#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Run every unit testbench
# ----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
status=0

for script in run_memory.sh run_lane.sh run_periphery.sh; do
  if sh "$here/$script" > /dev/null 2>&1; then
    echo "unit: $script PASS"
  else
    echo "unit: $script FAIL"
    status=1
  fi
done

exit $status
