#!/bin/sh
# ----------------------------------------------------------------------------
# reset_mutant_cases_assert.sh    Netlist mutants of release 1.4's reset logic
# ----------------------------------------------------------------------------

# Usage: reset_mutant_cases_assert.sh GATE_DIR SYNTH_NETLIST FINAL_NETLIST OUTDIR
# GATE_DIR holds the netlist tests of the patched copy of release 1.4, or of
# release 1.5, whose reset logic is the same. Three mutants of that logic
# survive the testbench. Each is made in a copy of
# both netlists, and the own test that reaches it must fail on every start
# with the failure that it checks, while the netlists as built pass. Each
# random-start case runs the first SEEDS starts (3 unless set).

set -u

gate_dir=${1:?gate folder}
synth=${2:?synthesized netlist of release 1.4 or 1.5}
final=${3:?final netlist of release 1.4 or 1.5}
outdir=${4:?output folder}
seeds=${SEEDS:-3}

# The synthesized gate of the core reset's hold term, and its pin on
# elapsed[0]: a nor3 in release 1.4's synthesis, a nor4 (pin A) in 1.5's
hold_cell=${HOLD_CELL:-sg13g2_nor3_[12]}
hold_pin=${HOLD_PIN:-B}

mkdir -p "$outdir"

# ============================================================================
# Mutation
# ============================================================================

# mutate NETLIST CELL NAME TEXT PIN NET VALUE OUTPUT
# Copies NETLIST with pin PIN of exactly one instance tied to VALUE. The
# instance has a cell matching CELL, a name starting with NAME and a statement
# holding TEXT, and its pin is on NET. An empty NAME, TEXT or NET matches any.
# The strings go through the environment, so escaped names keep their
# backslashes.
mutate() {
  MUTATE_CELL=$2 MUTATE_NAME=$3 MUTATE_TEXT=$4 MUTATE_PIN=$5 MUTATE_NET=$6 MUTATE_VALUE=$7 awk '
    BEGIN {
      RS = ";"
      name = ENVIRON["MUTATE_NAME"]
      text = ENVIRON["MUTATE_TEXT"]
      head = "." ENVIRON["MUTATE_PIN"] "("
      want = ENVIRON["MUTATE_NET"]
    }
    {
      statement = $0
      if ($1 ~ ("^" ENVIRON["MUTATE_CELL"] "$") && (name == "" || index($2, name) == 1) &&
          (text == "" || index(statement, text) > 0) && (start = index(statement, head)) > 0) {
        rest = substr(statement, start + length(head))
        closing = index(rest, ")")
        net = substr(rest, 1, closing - 1)
        sub(/ +$/, "", net)
        if (want == "" || net == want) {
          statement = substr(statement, 1, start + length(head) - 1) ENVIRON["MUTATE_VALUE"] substr(rest, closing)
          changed++
        }
      }
      printf "%s%s", (NR > 1 ? ";" : ""), statement
    }
    END { exit changed != 1 }' "$1" > "$8" || {
    echo "reset_mutant_cases_assert: no single $2 instance $3 with pin $5 in $1"
    exit 1
  }
}

flop='sg13g2_s?dfrbpq_[12]'

for netlist in synth final; do
  eval source=\$$netlist

  # First stage of the receive synchronizer: its clear tied off
  mutate "$source" "$flop" '\u_core.u_receive_reset.u_sync.stage1$_DFF' '' RESET_B '' "1'b1" \
    "$outdir/stage1_unreset_$netlist.v"

  # out_valid register: its clear tied off
  mutate "$source" "$flop" '\u_core.u_link_tx.out_valid$_DFF' '' RESET_B '' "1'b1" \
    "$outdir/valid_unreset_$netlist.v"
done

# elapsed[0] held low in the hold term of the core reset register's next
# state: a gate of the synthesized logic, and the spare multiplexer whose
# select it is in the final netlist
mutate "$synth" "$hold_cell" '' 'u_core.u_mbist.bist_enable' "$hold_pin" '\u_core.u_core_reset.elapsed[0]' "1'b0" \
  "$outdir/hold_unbounded_synth.v"
mutate "$final" 'sg13g2_mux2_[12]' 'spare_' '.A0(eco_core_hold_pending)' S '\u_core.u_core_reset.elapsed[0]' "1'b0" \
  "$outdir/hold_unbounded_final.v"

# ============================================================================
# Runs
# ============================================================================

status=0

# start CASE NETLIST NAME: random-start runs of one case, exit status kept
start() {
  RESET_CASES=$1 sh "$gate_dir/reset_start.sh" "$2" "$outdir/$3" "$seeds" > "$outdir/$3.log" 2>&1
}

# The netlists as built
for netlist in synth final; do
  eval source=\$$netlist
  if start "exit traffic" "$source" "$netlist"; then
    grep -E '^(exit|traffic) ' "$outdir/$netlist.log" | sed "s/^/$netlist: /"
  else
    tail -n 5 "$outdir/$netlist.log"
    echo "reset_mutant_cases_assert: the exit or traffic case fails on $source"
    status=1
  fi
  if sh "$gate_dir/reset_x.sh" "$source" "$outdir/${netlist}_x" > "$outdir/${netlist}_x.log" 2>&1; then
    echo "$netlist: $(tail -n 1 "$outdir/${netlist}_x.log")"
  else
    tail -n 5 "$outdir/${netlist}_x.log"
    echo "reset_mutant_cases_assert: the four-state start fails on $source"
    status=1
  fi
done

# killed NAME CASE KIND: every start of the case failed, and the log of
# each shows the kind of failure that the mutant must give
killed() {
  [ "$(cat "$outdir/$1"/*.result 2>/dev/null | awk -F '\t' '$3 == "FAIL"' | grep -c .)" -eq "$seeds" ] || return 1
  for log in "$outdir/$1/$2".*.log; do
    grep -q "$3" "$log" || return 1
  done
}

# first_error NAME CASE KIND: the first error of that kind, from its time on
first_error() {
  grep -h -m 1 "$3" "$outdir/$1/$2".*.log | head -n 1 | sed "s/^.*: \([0-9.]* ns\)/$1: \1/"
}

for netlist in synth final; do

  # Test-mode exit with the first stage loaded with 1
  name=stage1_unreset_$netlist
  start exit "$outdir/$name.v" "$name"
  grep -E '^exit ' "$outdir/$name.log" | sed "s/^/$name: /"
  if killed "$name" exit 'link reset released'; then
    first_error "$name" exit 'link reset released'
    echo "reset_mutant_cases_assert: the test-mode exit kills the unreset receive first stage ($netlist)"
  else
    echo "reset_mutant_cases_assert: the test-mode exit leaves the unreset receive first stage alive ($netlist)"
    status=1
  fi

  # Link resets under traffic, a word launched at the entry edge
  name=valid_unreset_$netlist
  start traffic "$outdir/$name.v" "$name"
  grep -E '^traffic ' "$outdir/$name.log" | sed "s/^/$name: /"
  if killed "$name" traffic 'out_valid captured in reset'; then
    first_error "$name" traffic 'out_valid captured in reset'
    echo "reset_mutant_cases_assert: the link resets under traffic kill the unreset out_valid ($netlist)"
  else
    echo "reset_mutant_cases_assert: the link resets under traffic leave the unreset out_valid alive ($netlist)"
    status=1
  fi

  # Four-state start with the hold unbounded
  name=hold_unbounded_$netlist
  if sh "$gate_dir/reset_x.sh" "$outdir/$name.v" "$outdir/$name" > "$outdir/$name.log" 2>&1; then
    echo "reset_mutant_cases_assert: the four-state start passes with the hold unbounded ($netlist)"
    status=1
  elif grep -q 'ns: core reset: ' "$outdir/$name/reset_x.log"; then
    echo "$name: $(tail -n 1 "$outdir/$name.log")"
    echo "reset_mutant_cases_assert: the four-state start kills the unbounded hold ($netlist)"
  else
    tail -n 3 "$outdir/$name.log"
    echo "reset_mutant_cases_assert: the four-state start fails without the core reset failure ($netlist)"
    status=1
  fi
done

exit $status
