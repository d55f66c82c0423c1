#!/bin/sh
# ----------------------------------------------------------------------------
# scan_sram_cases.sh    Scan check on the netlist of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 enables its SRAMs in shift, so the change's scan simulation,
# from the patched copy, must fail on its final netlist and count the enabled
# clock edges.
netlist=${1:?netlist of release 1.1}
gate_dir=${2:?folder of the patched netlist testbenches}
work=build/tests/scan_sram
mkdir -p $work

if make --no-print-directory own-scan OWN_NETLIST=$netlist OWN_GATE_DIR=$gate_dir OWN_DIR=$work > $work/make.log 2>&1; then
  echo "scan_sram_cases: the scan check passed on $netlist"
  exit 1
fi
line=$(grep -E '^scan sram enables in shift: [0-9]+ edges' $work/scan.log)
if [ -z "$line" ]; then
  echo "scan_sram_cases: no count of SRAM enables in $work/scan.log"
  tail -5 $work/make.log
  exit 1
fi
count=$(echo "$line" | awk '{print $6}')
if [ "$count" -eq 0 ]; then
  echo "scan_sram_cases: the check failed on $netlist for another reason"
  grep -E '^(ERROR|SCAN)' $work/scan.log
  exit 1
fi
echo "scan_sram_cases: fails as it must on $netlist: $line"
