#!/bin/sh
# Compiles the sources and options given to it with Verilator and runs the
# result once; the exit status is the simulation's. Plusargs (+name, +name=value)
# go to the run and everything else to the compiler. With SIM_DIR the build is
# kept in that folder and taken up again when its sources and options are
# unchanged, so that runs which differ only in plusargs build once.
set -eu

options=""
plusargs=""
for arg in "$@"; do
    case "$arg" in
    +define+*|+incdir+*|+libext+*) options="$options '$arg'" ;;
    +*) plusargs="$plusargs '$arg'" ;;
    *) options="$options '$arg'" ;;
    esac
done

if [ -n "${SIM_DIR:-}" ]; then
    out=$SIM_DIR
    mkdir -p "$out"
else
    out=$(mktemp -d)
    trap 'rm -rf "$out"' EXIT
fi

# Unknowns as sign-off's bench builds them. The kit's cell models and the
# macro models bring warnings of their own, which verilator_waivers.vlt waives
# by file. Loops over more than 100 statements stay loops: unrolled, the
# reference models' cipher functions grow the C++ to tens of megabytes. The
# runs are short, so the C++ is compiled without optimization.
here=$(cd "$(dirname "$0")" && pwd)
if ! eval verilator --binary --timing --timescale 1ns/1ps -j 2 \
    --x-initial unique --x-assign unique -Wno-ZERODLY --unroll-stmts 100 \
    -MAKEFLAGS "'OPT_FAST=-O0 OPT_SLOW=-O0'" "$here/verilator_waivers.vlt" \
    -Mdir "$out" -o sim "$options" > "$out/build.log" 2>&1; then
    tail -40 "$out/build.log"
    exit 1
fi

# Every run starts from a random state, and every unknown that the sources
# assign takes a random value, both from one fixed seed.
eval "$out/sim" +verilator+rand+reset+2 +verilator+seed+1 "$plusargs"
