#!/bin/sh
# Model self-test. SIM is a command that compiles and runs the sources given to it.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
$SIM "$root/model/ice_model_pkg.sv" "$root/tests/model/model_tb.sv"
