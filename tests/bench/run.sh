#!/bin/sh
# Top-level testbench runs. SIM is a command that compiles and runs the
# sources and options given to it after -f, with the plusargs that follow;
# each run must print BENCH PASS as its last line of its own. Names of runs
# may be given as arguments, otherwise every run is made.
set -eu
cd "$(dirname "$0")/../.."
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
list=$(mktemp)
cells=$(mktemp --suffix=.v)
trap 'rm -f "$list" "$cells"' EXIT
# The SRAM wrappers' clock gates are cells of the kit, taken from its own models.
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$cells" > /dev/null
{
    echo "--top-module galaxite_ice_tb"
    for file in "$cells" model/ice_model_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v $files tb/galaxite_ice_tb.sv; do
        echo "$file"
    done
} > "$list"
runs=${*:-"workload mixed close_match seq_wrap core_reset apb_reset reset_pair keys config backpressure limits test_mode"}
failed=""
for run in $runs; do
    log=$(mktemp)
    if $SIM -f "$list" "+test=$run" "+seed=1" "+period_ns=$period" > "$log" 2>&1 \
        && grep -v '^- ' "$log" | tail -1 | grep -qx 'BENCH PASS'; then
        echo "$run: pass"
    else
        echo "$run: FAIL"
        grep -E 'ERROR|BENCH|FIGURE' "$log" | head -12
        failed="$failed $run"
    fi
    grep '^FIGURE' "$log" || true
    rm -f "$log"
done
if [ -n "$failed" ]; then
    echo "failed:$failed"
    exit 1
fi
