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

libs=()
for lib in $LIBS_SLOW; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" "$@" > "$out/ref.log" 2>&1

liberty=$(printf "'%s', " $LIBS_SLOW)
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

cd "$out"
eqcheck --config job.yaml
