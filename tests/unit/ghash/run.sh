#!/bin/sh
# GHASH unit testbench. SIM is a command that compiles and runs the sources
# given to it, with ghash_tb as the top module.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
cd "$root"
$SIM -f tests/unit/ghash/files.f
