#!/bin/sh
# X check after reset. Usage: run.sh rtl WORK [PATCH], run.sh netlist WORK NETLIST CELLS or run.sh both WORK NETLIST CELLS
# CHECK_SIM is the four-state simulator command, which takes a file list after -f. CHECK_TOP names the design's top,
# and CHECK_RTL_FILES its RTL, under CHECK_RTL_ROOT where a patch applies. CHECK_CELL_MODELS gives the models of the
# kit's cells that the RTL instantiates (the SRAM wrappers' clock gates).
set -u
cd "$(dirname "$0")/../.."
mode=$1
work=$2
fail() {
    echo "xprop $mode: FAIL $1"
    exit 1
}
[ -n "${CHECK_SIM:-}" ] || fail "no simulator command (CHECK_SIM)"
[ -n "${CHECK_TOP:-}" ] || fail "no top (CHECK_TOP)"

# Both: the RTL, then the netlist
if [ "$mode" = both ]; then
    status=0
    "$0" rtl "$work/rtl" || status=1
    "$0" netlist "$work/netlist" "${3:-}" "${4:-}" || status=1
    if [ $status -ne 0 ]; then
        echo "xprop: FAIL the RTL or the netlist"
        exit 1
    fi
    echo "xprop: PASS the RTL and the netlist"
    exit 0
fi

rm -rf "$work"
mkdir -p "$work"
list=$work/files.f
echo "--top-module xprop_tb" > "$list"
echo "+define+CHECK_TOP=$CHECK_TOP" >> "$list"
echo tb/models/fakeram_256x128.v >> "$list"
echo tb/models/fakeregfile_128x64.v >> "$list"

case $mode in
rtl)
    files=${CHECK_RTL_FILES:-}
    [ -n "$files" ] || fail "no RTL files (CHECK_RTL_FILES)"
    [ -f "${CHECK_CELL_MODELS:-}" ] || fail "missing cell models (CHECK_CELL_MODELS)"
    echo "$CHECK_CELL_MODELS" >> "$list"
    # A patch goes onto a copy of the RTL, whose paths it takes from CHECK_RTL_ROOT.
    if [ -n "${3:-}" ]; then
        [ -f "$3" ] || fail "missing $3"
        root=${CHECK_RTL_ROOT:-.}
        mkdir -p "$work/copy"
        for file in $files; do
            relative=${file#"$root"/}
            mkdir -p "$work/copy/$(dirname "$relative")"
            cp "$file" "$work/copy/$relative" || fail "RTL copy of $file"
            copied="${copied:-} $work/copy/$relative"
        done
        patch -s -d "$work/copy" -p1 < "$3" || fail "patch $3 does not apply"
        files=$copied
    fi
    for file in $files; do
        [ -f "$file" ] || fail "missing $file"
        echo "$file" >> "$list"
    done
    ;;
netlist)
    [ -f "${3:-}" ] || fail "missing netlist ${3:-}"
    [ -f "${4:-}" ] || fail "missing cell models ${4:-}"
    grep -q "^module $CHECK_TOP\b" "$3" || fail "no module $CHECK_TOP in $3"
    echo "$4" >> "$list"
    echo "$3" >> "$list"
    ;;
*)
    fail "mode must be rtl, netlist or both"
    ;;
esac
echo checks/xprop/xprop_tb.sv >> "$list"

# The macro models check their clock edges too, which needs the period of xprop_tb's clk.
$CHECK_SIM -f "$list" +period_ns=0.909 > "$work/sim.log" 2>&1
status=$?
grep '^xprop_tb:' "$work/sim.log"
if [ $status -ne 0 ]; then
    grep -v "^xprop_tb:" "$work/sim.log" | tail -3
    fail "the simulation exited with $status"
fi
grep -qx 'xprop_tb: PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "xprop $mode: PASS no control output unknown after reset and scrub"
