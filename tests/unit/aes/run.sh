#!/bin/sh
# AES unit testbench. SIM is a command that compiles and runs the sources
# given to it, with aes_tb as the top module; SIM_DIR names its build folder.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
cd "$root"
SIM_DIR=${UNIT_OUT:-build/unit}/aes $SIM -f tests/unit/aes/files.f --top aes_tb
