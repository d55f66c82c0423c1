#!/bin/sh
# ----------------------------------------------------------------------------
# eco_source_cases.sh    Patched copy on faulty patches
# ----------------------------------------------------------------------------

# The change's patches must apply to the frozen sources as they stand. A copy
# of the RTL patch whose context no longer matches, and one whose hunk lands
# away from its recorded line, must each stop the copy; the patches as
# committed must apply.
work=build/tests/eco_source
failed=0
rm -rf $work
mkdir -p $work

rtl_patch=$(ls eco/*.patch | grep rtl | head -n 1)
[ -n "$rtl_patch" ] || { echo "eco_source_cases: no RTL patch in eco/"; exit 1; }

# Context line changed
sed '0,/^\( .*\)bist_word;$/s//\1bist_words;/' $rtl_patch > $work/context.patch
# Hunk moved by five lines
awk '/^@@ / && !done { sub(/-[0-9]+/, "-" (substr($2, 2) + 5)); done = 1 } { print }' $rtl_patch > $work/offset.patch

copy() {
  sh scripts/eco_copy.sh $work/src "$@" > $work/out.log 2>&1
}

for case in context offset; do
  if cmp -s $work/$case.patch $rtl_patch; then
    echo "case $case: FAIL (no faulty copy)"; failed=1; continue
  fi
  if copy $work/$case.patch; then
    echo "case $case: FAIL (applied)"; cat $work/out.log; failed=1
  else
    echo "case $case: PASS ($(tail -n 1 $work/out.log))"
  fi
done

if copy eco/*.patch; then
  echo "case committed: PASS ($(tail -n 1 $work/out.log))"
else
  echo "case committed: FAIL"; cat $work/out.log; failed=1
fi

if [ $failed -eq 0 ]; then
  echo "ECO SOURCE CASES PASS"
else
  echo "ECO SOURCE CASES FAIL"
  exit 1
fi
