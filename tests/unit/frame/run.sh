#!/bin/sh
# Frame path unit testbench. SIM is a command that compiles and runs the
# sources given to it, with frame_tb as the top module. A +seed=N plusarg picks the run.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
cd "$root"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
$SIM -f tests/unit/frame/files.f > "$log" 2>&1 || status=$?
grep -E "rror|directed|random:|sustained|FIGURE|PASS|FAIL" "$log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "FRAME TB PASS" "$log"; then
    echo "run.sh: frame testbench failed" >&2
    exit 1
fi
