#!/bin/sh
# ----------------------------------------------------------------------------
# receive_counts_case.sh    Receive counter check on release 1.4's RTL
# ----------------------------------------------------------------------------

# Usage: receive_counts_case.sh OUTDIR
# The bench's check of the receive counters in a core reset that outlasts a
# link reset must fail on release 1.4's RTL. The copy with the patches of
# release 1.4 and the bench patch of that check is written to OUTDIR/src, and
# the resets run must end in BENCH FAIL with that check's message and no
# other error. SIM_BENCH_RANDOM is the simulator's command prefix from the
# tools include.

set -u

outdir=${1:?output folder}
message='receive counts in core reset: '
limit=${RESET_TIMEOUT:-300}

if [ -z "${SIM_BENCH_RANDOM:-}" ]; then
  echo "receive_counts_case: SIM_BENCH_RANDOM is not set; give it the bench command prefix of the tools include"
  exit 2
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$outdir" || exit 1
outdir=$(cd "$outdir" && pwd)
cd "$repo" || exit 1

# =============================================================================
# Copy
# =============================================================================

patches=$(ls eco/0[1-9]_*.patch eco/1[0-4]_*.patch)
if [ "$(echo "$patches" | wc -l)" -ne 14 ]; then
  echo "receive_counts_case: the patches of release 1.4 are not eco/01 to eco/14"
  exit 1
fi
if ! sh scripts/eco_copy.sh "$outdir/src" $patches eco/16_bench_receive_counts_in_core_reset.patch \
     > "$outdir/copy.log" 2>&1; then
  cat "$outdir/copy.log"
  echo "receive_counts_case: the copy of release 1.4 with the bench patch fails"
  exit 1
fi

# =============================================================================
# Run
# =============================================================================

# Bench first, then the RTL, then the kit cells that the RTL instantiates
files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(bench["files"] + ["+incdir+" + folder for folder in bench["inc"]] + design["files"]))
' "$outdir/src/design.json") || exit 1
period=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$outdir/src/design.json") || exit 1

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_io/verilog/sg13g2_io.v"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models ${BONDPAD_MODEL:-views/bondpad_70x70.v}"

for file in $models; do
  if [ ! -f "$file" ]; then
    echo "receive_counts_case: $file is missing"
    exit 1
  fi
done

log=$outdir/resets.log
SIM_SEED=1 timeout "$limit" sh -c "$SIM_BENCH_RANDOM"' "$@"' simulator $files $models \
  +test=resets +period_ns="$period" > "$log" 2>&1
code=$?

# =============================================================================
# Verdict
# =============================================================================

grep "^ERROR .*$message" "$log"
others=$(grep -E '^ERROR|%Error|too many errors' "$log" | grep -cv "$message")

if [ $code -ne 0 ]; then
  tail -n 20 "$log"
  echo "receive_counts_case: the simulator stopped with exit $code"
  exit 1
fi
if grep -qx 'BENCH PASS' "$log" || ! grep -qx 'BENCH FAIL' "$log"; then
  tail -n 5 "$log"
  echo "receive_counts_case: the resets run does not fail on release 1.4"
  exit 1
fi
if ! grep -q "^ERROR .*$message" "$log" || [ "$others" -ne 0 ]; then
  grep -E '^ERROR|%Error|too many errors' "$log" | grep -v "$message" | head -n 10
  echo "receive_counts_case: the resets run fails on release 1.4 for another reason"
  exit 1
fi
echo "receive_counts_case: the resets run fails on release 1.4 with the receive counter check alone, as it must"
