#!/bin/bash
# usage: equiv_eco.sh TOP NETLIST OUT CLOCKS REMOVED_OUTPUTS RESETS -- RTL...
# Proves a routed netlist equal to the RTL in functional mode (scan enable and test mode held at 0) from the resets
# (RESETS as PORT=LEVEL words), with the outputs that only the netlist drives (the scan outputs) taken off both
# sides. Hard blocks are compared at their pins through their Liberty views in LIBS_SLOW.
set -euo pipefail
top=$1
netlist=$2
out=$3
clocks=$4
removed=$5
resets=$6
shift 7

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
python3 - "$netlist" "$out/in/net.v" "$top" $removed <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top, ports = sys.argv[3], sys.argv[4:]
start = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
if not start:
    sys.exit(f"equiv_eco.sh: no module {top} in {sys.argv[1]}")
header = start.group(1)
for port in ports:
    header, count = re.subn(rf"\s*\b{re.escape(port)}\b\s*,?", " ", header, count=1)
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)", re.M)
    body = text[start.end():]
    body, found = declaration.subn(r"\1wire\2", body, count=1)
    if not count or not found:
        sys.exit(f"equiv_eco.sh: no output {port} on {top}")
    text = text[:start.start()] + f"module {top}({header.rstrip().rstrip(',')});" + body
    start = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    header = start.group(1)
open(sys.argv[2], "w").write(text)
PY

libs=()
absolute=()
for lib in $LIBS_SLOW; do
  libs+=(--lib "$lib")
  absolute+=("$(realpath "$lib")")
done
remove=()
for port in $removed; do
  remove+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" "$@" \
  > "$out/ref.log" 2>&1

liberty=$(printf "'%s', " "${absolute[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
reset_cycles: 2
reset: {$(echo $resets | sed -e 's/=/: /g' -e 's/ \([a-z]\)/, \1/g')}
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
threads: ${THREADS:-4}
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml
