#!/bin/sh
# X check after reset, on the RTL or on a netlist. Usage: run.sh rtl WORK [PATCH] or run.sh netlist WORK NETLIST CELLS
# CHECK_SIM is the four-state simulator command; it takes a file list after -f.
set -u
cd "$(dirname "$0")/../.."
mode=$1
work=$2
fail() {
    echo "xprop $mode: FAIL $1"
    exit 1
}
[ -n "${CHECK_SIM:-}" ] || fail "no simulator command (CHECK_SIM)"
rm -rf "$work"
mkdir -p "$work"
list=$work/files.f
echo "--top-module xprop_tb" > "$list"
echo tb/models/fakeram_256x128.v >> "$list"
echo tb/models/fakeregfile_128x64.v >> "$list"

case $mode in
rtl)
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
    # A patch goes onto a copy of the RTL.
    if [ -n "${3:-}" ]; then
        [ -f "$3" ] || fail "missing $3"
        mkdir -p "$work/copy"
        cp --parents $files "$work/copy/" || fail "RTL copy"
        patch -s -d "$work/copy" -p1 < "$3" || fail "patch $3 does not apply"
        files=$(for file in $files; do echo "$work/copy/$file"; done)
    fi
    for file in $files; do
        [ -f "$file" ] || fail "missing $file"
        echo "$file" >> "$list"
    done
    ;;
netlist)
    [ -f "${3:-}" ] || fail "missing netlist ${3:-}"
    [ -f "${4:-}" ] || fail "missing cell models ${4:-}"
    echo "$4" >> "$list"
    echo "$3" >> "$list"
    ;;
*)
    fail "mode must be rtl or netlist"
    ;;
esac
echo checks/xprop/xprop_tb.sv >> "$list"

$CHECK_SIM -f "$list" > "$work/sim.log" 2>&1
status=$?
grep '^xprop_tb:' "$work/sim.log"
if [ $status -ne 0 ]; then
    grep -v "^xprop_tb:" "$work/sim.log" | tail -3
    fail "the simulation exited with $status"
fi
grep -qx 'xprop_tb: PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "xprop $mode: PASS no control output unknown after reset and scrub"
