#!/bin/sh
# Builds and runs the testbench in Verilator for the activity studies (checks/activity), with the options that
# sign-off's bench takes, so that figures such as the ingress rate match its runs.
#
#   activity_sim.sh build DIR TOP FILE...   compile FILE... (SIM_SAIF=1 adds the activity dump's tracing)
#   activity_sim.sh run DIR LOG PLUSARG...  run DIR's bench once; the exit status is the bench's
set -eu
mode=$1
dir=$2
shift 2

case "$mode" in
build)
    top=$1
    shift
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    trace=""
    if [ "${SIM_SAIF:-0}" = 1 ]; then
        # Signals whose names start with an underscore are left out of the dump without --trace-underscore,
        # and the netlist has many.
        trace="--trace-saif --trace-underscore"
    fi
    # Sources first, then the C++ build with SIM_THREADS jobs, so that a stopped build can be taken up again
    # with make alone.
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        $trace --cc --main --exe --top-module "$top" --prefix Vbench -Mdir "$dir/obj" -o bench --output-groups 4 \
        --output-split-cfuncs 1000 "$@" > "$dir/build.log" 2>&1; then
        tail -30 "$dir/build.log"
        echo "activity_sim: build failed, see $dir/build.log" >&2
        exit 1
    fi
    if ! make -C "$dir/obj" -f Vbench.mk -j "${SIM_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 bench \
        >> "$dir/build.log" 2>&1; then
        tail -30 "$dir/build.log"
        echo "activity_sim: build failed, see $dir/build.log" >&2
        exit 1
    fi
    ;;
run)
    log=$1
    shift
    "$dir/obj/bench" +verilator+seed+1 "$@" > "$log" 2>&1
    ;;
*)
    echo "activity_sim: unknown mode $mode" >&2
    exit 2
    ;;
esac
