#!/bin/sh
# Top-level smoke test. SIM is a command that compiles and runs the sources
# given to it, with the plusargs that follow; SIM_DIR names its build folder.
set -eu
cd "$(dirname "$0")/../../.."
: "${SIM:?set SIM to the simulator command}"
out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
log=$out/top.log
list=$out/top.f

# The design's files as the block bench takes them, the kit's cell models for
# the SRAM clock gates last, so that their timescale reaches no other file
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$out/cells.v.new" > /dev/null
if cmp -s "$out/cells.v.new" "$out/cells.v"; then rm "$out/cells.v.new"; else mv "$out/cells.v.new" "$out/cells.v"; fi
{
    echo tb/models/fakeregfile_128x64.v
    echo tb/models/fakeram_256x128.v
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
    echo tests/unit/top/galaxite_ice_smoke_tb.sv
    echo "$out/cells.v"
} > "$list"

# The macro models arm their clock checks on the bench's 0.909 ns clock (CLK_HALF).
status=0
SIM_DIR=$out/top $SIM -f "$list" --top galaxite_ice_smoke_tb +period_ns=0.909 > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -v "^- " "$log" | tail -1 | grep -qx "SMOKE PASS"; then
    echo "run.sh: smoke test failed" >&2
    exit 1
fi
