#!/bin/sh
# Model self-test. SIM is a command that compiles and runs the sources and
# options given to it after -f, and exits non-zero when the test fails.
set -eu
cd "$(dirname "$0")/../.."
if [ -z "${SIM:-}" ]; then
    echo "run.sh: set SIM to the simulator command" >&2
    exit 2
fi
$SIM -f tests/model/files.f
