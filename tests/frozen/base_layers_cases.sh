#!/bin/sh
# ----------------------------------------------------------------------------
# base_layers_cases.sh    Base-layer comparison on faulty copies
# ----------------------------------------------------------------------------

# A shape added on Activ, and one on TopMetal1, must each fail the comparison
# of the final GDS with its start, while one added on Metal3 must pass.
start=${1:?GDS of the start}
final=${2:?final GDS}
work=build/tests/base_layers
failed=0
mkdir -p $work

compare() {
  klayout -zz -r scripts/signoff/base_layers_xor.py -rd start=$start -rd final=$1 \
    -rd changed=8,19,10,29,30,49,50,66,67 -rd report=$work/report.rpt > $work/out.log 2>&1
}

for case in activ:1/0:fail topmetal1:126/0:fail metal3:30/0:pass; do
  name=${case%%:*}
  rest=${case#*:}
  layer=${rest%%:*}
  expect=${rest#*:}
  klayout -zz -r tests/frozen/add_shape.py -rd input=$final -rd output=$work/$name.gds -rd layer=$layer
  if compare $work/$name.gds; then result=pass; else result=fail; fi
  if [ $result = $expect ]; then
    echo "case $name: PASS (comparison ${result}ed as it must: $(tail -n 1 $work/out.log))"
  else
    echo "case $name: FAIL (comparison ${result}ed)"; cat $work/out.log; failed=1
  fi
  rm -f $work/$name.gds
done

if [ $failed -eq 0 ]; then
  echo "BASE LAYERS CASES PASS"
else
  echo "BASE LAYERS CASES FAIL"
  exit 1
fi
