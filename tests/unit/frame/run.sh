#!/bin/sh
# Frame path unit testbench. SIM is a command that compiles and runs the
# sources given to it, with frame_tb as the top module and the plusargs that
# follow; SIM_DIR names its build folder. A +seed=N plusarg picks the run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
cd "$root"
out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
log=$out/frame.log

# The SRAM wrappers' clock gates are cells of the kit, taken from its own models.
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$out/cells.v.new" > /dev/null
if cmp -s "$out/cells.v.new" "$out/cells.v"; then rm "$out/cells.v.new"; else mv "$out/cells.v.new" "$out/cells.v"; fi

# The macro models arm their clock checks on the bench's 10 ns clock.
status=0
SIM_DIR=$out/frame $SIM -f tests/unit/frame/files.f "$out/cells.v" --top frame_tb +period_ns=10 +seed=1 \
    > "$log" 2>&1 || status=$?
grep -E "rror|directed|random:|sustained|armed|FIGURE|PASS|FAIL" "$log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "FRAME TB PASS" "$log"; then
    echo "run.sh: frame testbench failed" >&2
    exit 1
fi
