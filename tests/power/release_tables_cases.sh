#!/bin/sh
# ----------------------------------------------------------------------------
# release_tables_cases.sh    Release tables script on good and bad inputs
# ----------------------------------------------------------------------------

set -u

cases=tests/cases/release_tables
work=build/tests/release_tables
failed=0
rm -rf $work
mkdir -p $work

# Fresh copy of the good case, with the databases dated before their clock
# reports as the flow leaves them. A checkout gives every file its own time.
copy_case() {
  rm -rf $work/$1
  mkdir -p $work/$1
  cp -r $cases/layout $cases/power $cases/report.json $work/$1/
  touch -d '2026-01-01 10:00' $work/$1/layout/6_cts.odb $work/$1/layout/8_finish.odb
  touch -d '2026-01-01 11:00' $work/$1/layout/6_cts.clocks $work/$1/layout/8_finish.clocks
}

summary() {
  python3 scripts/release_tables.py summary --label "$2" --layout $work/$1/layout --power-dir $work/$1/power \
    --signoff-report $work/$1/report.json --min-annotated 0.95 --output $work/$1.json > $work/out.log 2>&1
}

# ============================================================================
# Good input
# ============================================================================

# Hold buffers by hand: 6_cts 2 + 7, 6_shift 11, 7_route 5 before routing
# and 3 in the kept round, with 4 in the undone round left out, 7_hold none.
copy_case good
if summary good R1 && python3 - $work/good.json <<'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
hold = data["hold_buffers"]
assert [hold[stage]["inserted"] for stage in ("6_cts", "6_shift", "7_route", "7_hold")] == [9, 11, 8, 0], hold
assert hold["7_route"]["undone"] == 4, hold
assert abs(data["power"]["groups"]["full_load"]["typ"]["Clock"] - 3e-3) < 1e-12
assert data["power"]["clock_cells"]["sg13g2_buf_4"] == {"count": 10, "watts": 2e-3}
assert data["clocks"]["8_finish"]["trees"]["core"]["slow_mean"] == 5.0
assert data["clocks"]["6_cts"]["stale"] is None
slacks = data["signoff"]["slacks"]
assert slacks["func"]["fast_1p32V_m40C"]["setup"] == {"ns": 0.4, "check": "output_setup"}
assert slacks["shift"]["slow_1p08V_125C"]["setup"]["check"] == "recovery"
assert data["signoff"]["cell_area_um2"] == 1000.5
EOF
then
  echo "case good: PASS"
else
  echo "case good: FAIL"; cat $work/out.log; failed=1
fi

# Two more shift hold buffers in the second build
copy_case after
sed -i 's/Inserted 11 hold/Inserted 13 hold/' $work/after/layout/6_shift.log
if summary after R2 &&
   python3 scripts/release_tables.py tables --before $work/good.json --after $work/after.json > $work/tables.rst 2>&1 &&
   grep -Eq '^6_shift +11 +13 +\+2$' $work/tables.rst && tr '\n' ' ' < $work/tables.rst | grep -q '4 in 7_route of R1'; then
  echo "case tables: PASS"
else
  echo "case tables: FAIL"; cat $work/out.log $work/tables.rst; failed=1
fi

# ============================================================================
# Bad inputs
# ============================================================================

# Each bad input must be refused with its own message.
expect_refusal() {
  name=$1 message=$2
  if summary $name R1; then
    echo "case $name: FAIL (accepted)"; failed=1
  elif grep -q "$message" $work/out.log; then
    echo "case $name: PASS ($(cat $work/out.log))"
  else
    echo "case $name: FAIL (wrong message)"; cat $work/out.log; failed=1
  fi
}

copy_case missing_stage_log
rm $work/missing_stage_log/layout/6_shift.log
expect_refusal missing_stage_log "6_shift.log: no stage log"

copy_case no_clock_row
sed -i '/^Clock /d' $work/no_clock_row/power/one_port.slow.power
expect_refusal no_clock_row "one_port.slow.power: no power for Clock"

copy_case no_figure
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
del report['figures']['wire_length_um']
json.dump(report, open(sys.argv[1], 'w'))" $work/no_figure/report.json
expect_refusal no_figure "no figure wire_length_um"

copy_case short_hold_line
sed -i 's/Inserted 7 hold buffers\./Inserted 7 hold buffers/' $work/short_hold_line/layout/6_cts.log
expect_refusal short_hold_line "6_cts.log:4: cannot read"

copy_case cut_log
sed -i '/^wrote /d' $work/cut_log/layout/7_hold.log
expect_refusal cut_log "the stage wrote no 7_hold.def"

copy_case open_round
sed -i '/RCX-0912/d' $work/open_round/layout/7_route.log
expect_refusal open_round "4 hold buffers in a round that is neither kept nor undone"

copy_case stale_clocks
touch -d '2026-01-01 09:00' $work/stale_clocks/layout/8_finish.clocks
expect_refusal stale_clocks "older than 8_finish.odb"

copy_case clock_line
sed -i 's/^ring  .*/ring 5 0 2.5/' $work/clock_line/layout/6_cts.clocks
expect_refusal clock_line "6_cts.clocks:3: cannot read"

copy_case other_layout
echo "END DESIGN" >> $work/other_layout/layout/8_finish.def
expect_refusal other_layout "the sign-off analysed another layout"

copy_case slack_item
sed -i 's/"0.1 ns (at least 0)/"0.09 ns (at least 0)/' $work/slack_item/report.json
expect_refusal slack_item "is not the worst item"

# A summary without one of its sections
python3 -c "
import json, sys
data = json.load(open(sys.argv[1]))
del data['hold_buffers']
json.dump(data, open(sys.argv[2], 'w'))" $work/good.json $work/no_section.json
if python3 scripts/release_tables.py tables --before $work/no_section.json --after $work/good.json > $work/out.log 2>&1; then
  echo "case no_section: FAIL (accepted)"; failed=1
elif grep -q "no_section.json: no hold_buffers" $work/out.log; then
  echo "case no_section: PASS ($(cat $work/out.log))"
else
  echo "case no_section: FAIL (wrong message)"; cat $work/out.log; failed=1
fi

if [ $failed -eq 0 ]; then
  echo "RELEASE TABLES CASES PASS"
else
  echo "RELEASE TABLES CASES FAIL"
  exit 1
fi
