#!/bin/bash
# Proves the placed netlist equal to the RTL: scan outputs off both sides, scan_en held at 0.
set -euo pipefail
netlist=$1
work=$(realpath -m "$2")
top=$3
threads=$4
wall=$5
rtl=$6

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
root=$(pwd)
source_libs=$(env FLOW_HOME="$FLOW_HOME" tclsh <<'TCL'
source flow/libraries.tcl
puts [join [concat $libs_ss] " "]
TCL
)

gatesyn ref --top "$top" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    $(for lib in $source_libs; do printf -- '--lib %s ' "$lib"; done) $rtl > "$work/ref.log" 2>&1

# The netlist keeps scan_out as wires, so the chains stay whole and only the port goes.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

libs=$(for lib in $source_libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'equiv.log'
YAML
# With clock gating the hints (stages included) pair each gated register with its gate, and their first lines
# name the keys that the job then needs.
hints="$root/$(dirname "$netlist")/synth/hints"
if [ ! -f "$hints/hints.lec" ]; then
    echo "equivalence: FAIL, no synthesis hints in $hints"
    exit 1
fi
cp -r "$hints" "$work/in/hints"
echo "hints: ['in/hints']" >> "$work/job.yaml"
sed -n 's/^# the job needs \(.*\)$/\1/p' "$hints/hints.lec" >> "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"
