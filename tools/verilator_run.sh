#!/bin/sh
# Compiles the sources and options given to it with Verilator and runs the
# result once; the exit status is the simulation's.
set -eu
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
if ! verilator --binary --timing -j 2 -Mdir "$out" -o sim "$@" > "$out/build.log" 2>&1; then
    tail -40 "$out/build.log"
    exit 1
fi
"$out/sim"
