#!/bin/sh
# Bad input of the unit benches: one bench, through the same runner as make unit,
# on a copy of the sources with a patch from tests/cases, which must fail with a
# given message. Usage: patched_run.sh NAME BENCH PATCH MESSAGE (OUT names the
# work folder, SIM the simulator command).
set -eu
cd "$(dirname "$0")/../.."
name=$1
bench=$2
patch=$3
message=$4
out=${OUT:-build/$name}
: "${SIM:?set SIM to the simulator command}"
case "$SIM" in
/*) ;;
*) SIM=$PWD/$SIM ;;
esac
export SIM

# The copy holds what the benches read, so that their run.sh works in it unchanged.
rm -rf "$out"
mkdir -p "$out/copy/tests" "$out/copy/tb" "$out/copy/checks"
cp -r rtl model design.json "$out/copy/"
cp -r tb/models "$out/copy/tb/"
cp -r tests/unit tests/model "$out/copy/tests/"
cp checks/cell_models.py "$out/copy/checks/"
patch -s -d "$out/copy" -p1 --fuzz=0 < "$patch"

status=0
UNIT_OUT=$PWD/$out/unit "$out/copy/tests/unit/run.sh" "$bench" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
log=$out/unit/$bench.run.log
if [ "$status" -eq 0 ]; then
    echo "$name: the $bench bench passed on $patch" >&2
    exit 1
fi
if ! grep -q -- "$message" "$log"; then
    echo "$name: the $bench bench failed on $patch, but not with '$message'" >&2
    exit 1
fi
grep -m1 -- "$message" "$log"
echo "$name: the $bench bench fails on $patch as it must"
