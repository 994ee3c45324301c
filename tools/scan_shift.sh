#!/bin/bash
# usage: scan_shift.sh NETLIST [LANE_NETLIST] OUT
# Traces the scan chains of a netlist and shifts through all of them in poppy, four-state, without timing.
set -uo pipefail
if [ $# -eq 3 ]; then
  netlists=("$1" "$2")
  out=$3
elif [ $# -eq 2 ]; then
  netlists=("$1")
  out=$2
else
  echo "usage: scan_shift.sh NETLIST [LANE_NETLIST] OUT"
  exit 2
fi
lib=$(dirname "$0")/../flow/lib
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

# chains
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "FAIL no netlist $netlist"; exit 1; }
done
python3 "$lib/scan_chains.py" "${netlists[@]}" --json "$out/chains.json" | tee "$out/chains.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# bench
python3 "$lib/scan_bench.py" "$out/chains.json" "$out/scan_bench.sv" --period 40 || exit 1
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  printf '%s\n' "${netlists[@]}"
  echo "$out/scan_bench.sv"
} > "$out/files.f"

# shift
start=$(date +%s)
timeout 1800 poppy sim -nospecify -f "$out/files.f" --top scan_bench --threads 4 --build-threads 4 \
  > "$out/shift.log" 2>&1
status=$?
[ $status -ne 124 ] || echo "shift: timed out after 1800 s" >> "$out/shift.log"
grep -E "^(chain|cells peeked)" "$out/shift.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$out/shift.log" | tail -1)
echo "shift: ${verdict:-no verdict}, exit $status, $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [ "$verdict" = "SCAN PASS" ] || { tail -5 "$out/shift.log"; exit 1; }
