#!/bin/sh
# ----------------------------------------------------------------------------
# base_layers_cases.sh    Base-layer comparison on faulty copies
# ----------------------------------------------------------------------------

# A shape added on Activ, and one on TopMetal1, must each fail the comparison
# of the final GDS with its start, while one added on Metal3 must pass. The
# three cases run side by side.
start=${1:?GDS of the start}
final=${2:?final GDS}
work=build/tests/base_layers
failed=0
mkdir -p $work

run_case() {
  name=$1
  layer=$2
  klayout -zz -r tests/frozen/add_shape.py -rd input=$final -rd output=$work/$name.gds -rd layer=$layer \
    > $work/$name.add.log 2>&1
  if klayout -zz -r scripts/signoff/base_layers_xor.py -rd start=$start -rd final=$work/$name.gds \
    -rd changed=8,19,10,29,30,49,50,66,67 -rd report=$work/$name.rpt > $work/$name.log 2>&1; then
    echo pass > $work/$name.result
  else
    echo fail > $work/$name.result
  fi
  rm -f $work/$name.gds
}

cases="activ:1/0:fail topmetal1:126/0:fail metal3:30/0:pass"
for case in $cases; do
  name=${case%%:*}
  rest=${case#*:}
  rm -f $work/$name.result
  run_case $name ${rest%%:*} &
done
wait

for case in $cases; do
  name=${case%%:*}
  expect=${case##*:}
  result=$(cat $work/$name.result 2>/dev/null || echo none)
  if [ "$result" = "$expect" ]; then
    echo "case $name: PASS (comparison ${result}ed as it must: $(tail -n 1 $work/$name.log))"
  else
    echo "case $name: FAIL (comparison ${result}ed)"; cat $work/$name.add.log $work/$name.log; failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "BASE LAYERS CASES PASS"
else
  echo "BASE LAYERS CASES FAIL"
  exit 1
fi
