#!/bin/sh
# ----------------------------------------------------------------------------
# run_memory.sh    Build and run the memory-side unit testbench
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/rtla}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

cat > "$build/waiver.vlt" <<WAIVER
\`verilator_config
lint_off -file "*/sg13g2_sram/*"
WAIVER

# lint
[ "${SKIP_LINT:-0}" = 1 ] || for top in hit_merger bank_array update_engine register_file mbist; do
  verilator --lint-only -Wall -DFUNCTIONAL "$build/waiver.vlt" --top-module $top \
    -Wno-DECLFILENAME \
    "$root/rtl/$top.sv" "$root/rtl/bank_channel.sv" "$root/rtl/sram_coef.sv" "$root/rtl/sram_param.sv" \
    "$root/rtl/clock_gate.sv" "$root/tests/unit/cell_models.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
done

# simulation
verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --Mdir "$build/memory_side" --top-module memory_side_tb \
  "$root/tests/unit/memory_side_tb.sv" \
  "$root/rtl/hit_merger.sv" "$root/rtl/bank_array.sv" "$root/rtl/bank_channel.sv" \
  "$root/rtl/sram_coef.sv" "$root/rtl/sram_param.sv" "$root/rtl/update_engine.sv" \
  "$root/rtl/register_file.sv" "$root/rtl/mbist.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/cell_models.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/memory_side.build.log" 2>&1 \
  || { tail -40 "$build/memory_side.build.log"; exit 1; }
"$build/memory_side/Vmemory_side_tb" +verilator+seed+${SEED:-1} | tee "$build/memory_side.log"
grep -q "^PASS memory_side_tb" "$build/memory_side.log"
