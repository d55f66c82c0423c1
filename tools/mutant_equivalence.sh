#!/bin/sh
# ----------------------------------------------------------------------------
# mutant_equivalence.sh    eqcheck of the receive FIFO against two mutants
# ----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath build)/formal/eqcheck
mkdir -p "$work/in"

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
support="rtl/reset_bridge.sv rtl/synchronizer.sv rtl/clock_gate.sv"
depth=$(sed -n 's/^ *parameter int RX_DEPTH *= *\([0-9]*\).*/\1/p' rtl/twc_core.sv)

# ============================================================================
# Reference of the FIFO as written
# ============================================================================

gatesyn ref --top rx_fifo -G RX_DEPTH="$depth" --lib "$liberty" -o "$work/in/golden.v" \
  rtl/rx_fifo.sv $support > "$work/golden.log" 2>&1 || { cat "$work/golden.log"; exit 1; }

# ============================================================================
# Each mutant, synthesized and compared after the reset
# ============================================================================

# Mode strict pairs registers one to one. Mode reset leaves them free and
# compares the outputs after both resets, but the job can hold inputs only
# at constants, so the input, reset length and clock rules of the miters in
# tests/formal cannot be stated.
for mutant in settled_safe_stuck_1 count_toggle_no_reset; do
  python3 tests/formal/mutate_rx_fifo.py $mutant rtl/rx_fifo.sv "$work/in/$mutant.sv" || exit 1

  gatesyn --top rx_fifo_mutant -G RX_DEPTH="$depth" --lib "$liberty" --same-polarity --threads 1 \
    -o "$work/in/$mutant.v" "$work/in/$mutant.sv" $support > "$work/$mutant.synth.log" 2>&1 \
    || { cat "$work/$mutant.synth.log"; exit 1; }

  for mode in strict reset; do
    job=$mutant.$mode
    {
      echo "input_paths:"
      echo "  - ['in/golden.v', 'in/golden.v.boxes']"
      echo "  - ['in/$mutant.v', 'in/golden.v.boxes']"
      echo "verilog_design1_top: 'rx_fifo'"
      echo "verilog_design2_top: 'rx_fifo_mutant'"
      echo "liberty_files: ['$liberty']"
      echo "mode: $mode"
      if [ $mode = reset ]; then
        echo "reset: {link_reset_n: 0, core_reset_n: 0}"
        echo "reset_cycles: 4"
        echo "crossings: best_effort"
      fi
      echo "coarse_cells: true"
      echo "clock: [link_clock, core_clock]"
      echo "control_rule: off"
      echo "constants: {scan_enable: 0}"
      echo "threads: 1"
      echo "budget_wall_s: 600"
      echo "report_json: $job.json"
      echo "log_file: $job.log"
      echo "trace_vcd: $job.vcd"
    } > "$work/$job.yaml"

    (cd "$work" && eqcheck --config "$job.yaml") > "$work/$job.out" 2>&1
    echo "mutant_equivalence: $job exit $?"
    grep -h "Verdict" "$work/$job.out"
  done
done
