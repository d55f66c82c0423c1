#!/bin/bash
# ----------------------------------------------------------------------------
# run_tests.sh    Run the landing test steps and count the results
# ----------------------------------------------------------------------------

log_dir=build/tests/steps
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
  echo "step $step: $result ($(( $(date +%s) - start )) s)"
  if [ $result = FAIL ]; then
    tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

[ -z "$failed_steps" ] || echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
