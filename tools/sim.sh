#!/bin/bash
# usage: sim.sh DESIGN_JSON OUT
# Runs every bench run of a design in the four-state simulator and prints a summary line.
set -uo pipefail
design=$1
out=$2
mkdir -p "$out"

python3 - "$design" "$out/files.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
lines = ["+define+FUNCTIONAL", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
lines += [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v"]
lines += design["files"] + design["bench"]["files"]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  poppy sim -f "$out/files.f" --top "$top" $run +period_ns=$period > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run (exit $status, ${last:-no verdict})"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
