#!/bin/sh
# GHASH unit testbench. SIM is a command that compiles and runs the sources
# given to it, with ghash_tb as the top module; SIM_DIR names its build folder.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
cd "$root"
SIM_DIR=${UNIT_OUT:-build/unit}/ghash $SIM -f tests/unit/ghash/files.f --top ghash_tb
