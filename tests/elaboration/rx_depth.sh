#!/bin/sh
# ----------------------------------------------------------------------------
# rx_depth.sh    Receive FIFO elaborates only at depths 8, 16 and 32
# ----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=build/tests/rx_depth
mkdir -p "$build"
status=0

for depth in 8 12 16 20 24 32 64; do
  case $depth in
    8|16|32) expected=pass ;;
    *)       expected=fail ;;
  esac
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module rx_fifo -GRX_DEPTH=$depth \
      rtl/rx_fifo.sv rtl/reset_bridge.sv rtl/synchronizer.sv rtl/clock_gate.sv tests/unit/cell_models.sv \
      > "$build/depth_$depth.log" 2>&1; then
    seen=pass
  elif grep -q "rx_depth_must_be_8_16_or_32" "$build/depth_$depth.log"; then
    seen=fail
  else
    seen=error
  fi
  if [ $seen = $expected ]; then
    echo "rx_depth: depth $depth elaboration $seen, as specified"
  else
    echo "rx_depth: depth $depth elaboration $seen, expected $expected"
    status=1
  fi
done

exit $status
