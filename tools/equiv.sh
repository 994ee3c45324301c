#!/bin/bash
# usage: equiv.sh TOP NETLIST STAGES OUT CLOCKS -- RTL...
# Proves a layout netlist equal to the RTL in functional mode (scan enable and test mode held at 0).
set -euo pipefail
top=$1
netlist=$2
stages=$3
out=$4
clocks=$5
shift 6

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
cp "$netlist" "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

# EQUIV_REMOVE_PORTS names outputs that layout rewired, such as the scan outputs: they leave the reference
# (--remove-port) and become plain wires in the copy of the netlist, so that they are not compared.
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  removed+=(--remove-port "$port")
  python3 - "$out/in/net.v" "$top" "$port" <<'PY'
import re, sys
path, top, port = sys.argv[1:]
text = open(path).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"equiv.sh: no module {top} in the netlist")
end = text.index("endmodule", start.start())
body = text[start.start():end]
header_end = body.index(");")
header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,?", " ", body[:header_end], count=1)
header = re.sub(r",\s*$", "", header.rstrip())
declared = re.sub(r"\boutput(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", r"wire\1", body[header_end:], count=1)
if declared == body[header_end:]:
    sys.exit(f"equiv.sh: no output {port} in module {top}")
open(path, "w").write(text[:start.start()] + header + declared + text[end:])
PY
done

libs=()
for lib in $LIBS_SLOW; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" "$@" \
  > "$out/ref.log" 2>&1

# The checker runs in the output folder, so the libraries go by their full paths.
liberty=$(for lib in $LIBS_SLOW; do printf "'%s', " "$(realpath "$lib")"; done)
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
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
threads: ${THREADS:-4}
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi
# EQUIV_RESET names the resets that start both designs, as NAME=VALUE words, held for EQUIV_RESET_CYCLES ticks
# (3 by default, past the two-stage reset synchronizers).
if [ -n "${EQUIV_RESET:-}" ]; then
  reset=$(for item in $EQUIV_RESET; do printf "%s: %s, " "${item%%=*}" "${item#*=}"; done)
  echo "reset: {${reset%, }}" >> "$out/job.yaml"
  echo "reset_cycles: ${EQUIV_RESET_CYCLES:-3}" >> "$out/job.yaml"
fi

cd "$out"
eqcheck --config job.yaml
