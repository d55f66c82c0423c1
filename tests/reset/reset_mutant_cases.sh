#!/bin/sh
# ----------------------------------------------------------------------------
# reset_mutant_cases.sh    Netlist mutants that the bench leaves alive
# ----------------------------------------------------------------------------

# Usage: reset_mutant_cases.sh GATE_DIR SYNTH_NETLIST FINAL_NETLIST OUTDIR
# Two mutants of the changed reset logic survive the testbench, because they
# act only from a start that the bench never takes. Each is made here in a
# copy of a netlist, and the own test that reaches that start must fail on it:
#   the receive synchronizer's first stage never reset (random start, link);
#   the hold of the core reset unbounded by elapsed[0] (four-state start).

set -u

gate_dir=${1:?gate folder}
synth=${2:?synthesized netlist of release 1.3}
final=${3:?final netlist of release 1.3}
outdir=${4:?output folder}

mkdir -p "$outdir"

# First stage of the receive synchronizer: its clear tied off
awk '/u_receive_reset\.u_sync\.stage1\$_DFF/ { inside = 1 }
     inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; changed++ }
     { print }
     END { if (changed != 1) exit 1 }' "$synth" > "$outdir/stage1_unreset.v" \
  || { echo "reset_mutant_cases: no clear of the receive first stage in $synth"; exit 1; }

# Select of the next state of reset_n_q: held at the unbounded hold
awk '/^ *sg13g2_mux2_1 spare_[0-9]+_mux_0 \(\.A0\(eco_core_hold_pending\)/ { inside = 1 }
     inside && /\.S\(/ { sub(/\.S\([^)]*\)/, ".S(1'"'"'b0)"); inside = 0; changed++ }
     { print }
     END { if (changed != 1) exit 1 }' "$final" > "$outdir/hold_unbounded.v" \
  || { echo "reset_mutant_cases: no hold select in $final"; exit 1; }

status=0
if RESET_CASES=link sh "$gate_dir/reset_start.sh" "$outdir/stage1_unreset.v" "$outdir/stage1_unreset" 3 \
     > "$outdir/stage1_unreset.log" 2>&1; then
  echo "reset_mutant_cases: the random start passes with the receive first stage never reset"
  status=1
else
  grep -E '^link ' "$outdir/stage1_unreset.log"
  echo "reset_mutant_cases: the random start kills the unreset receive first stage"
fi
if sh "$gate_dir/reset_x.sh" "$outdir/hold_unbounded.v" "$outdir/hold_unbounded" > "$outdir/hold_unbounded.log" 2>&1; then
  echo "reset_mutant_cases: the four-state start passes with the hold unbounded"
  status=1
else
  tail -n 1 "$outdir/hold_unbounded.log"
  echo "reset_mutant_cases: the four-state start kills the unbounded hold"
fi
exit $status
