#!/bin/bash
# usage: sim_one.sh DESIGN_JSON OUT TOP BENCH [PLUSARG...]
# Runs one bench of its own over a design's RTL in the four-state simulator, from unknown registers and memories.
set -uo pipefail
design=$1
out=$2
top=$3
bench=$4
shift 4
mkdir -p "$out"

python3 - "$design" "$bench" "$out/$top.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
lines = ["+define+FUNCTIONAL", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
lines += [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v"]
lines += design["files"] + [sys.argv[2]]
open(sys.argv[3], "w").write("\n".join(lines) + "\n")
PY
[ $? -eq 0 ] || { echo "FAIL $top (no file list)"; exit 1; }

poppy sim -f "$out/$top.f" --top "$top" "$@" > "$out/$top.log" 2>&1
status=$?
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$top.log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$out/$top.log"; then
  echo "pass $top"
else
  echo "FAIL $top (exit $status, ${last:-no verdict}); log in $out/$top.log"
  exit 1
fi
