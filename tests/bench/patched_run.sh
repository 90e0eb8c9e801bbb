#!/bin/sh
# Bad input of a check in the macro models: one bench run on a copy of the RTL with a patch from tests/cases,
# which must fail with a given message. Usage: patched_run.sh NAME PATCH RUN MESSAGE (OUT names the work folder).
set -eu
cd "$(dirname "$0")/../.."
name=$1
patch=$2
run=$3
message=$4
out=${OUT:-build/$name}
rm -rf "$out"
mkdir -p "$out/copy"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

for file in $files; do
  mkdir -p "$out/copy/$(dirname "$file")"
  cp "$file" "$out/copy/$file"
done
patch -s -d "$out/copy" -p1 --fuzz=0 < "$patch"
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$out/cells.v" > /dev/null

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module galaxite_ice_tb -Mdir "$out/obj" -o bench \
  "$out/cells.v" model/ice_model_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v \
  $(for file in $files; do echo "$out/copy/$file"; done) tb/galaxite_ice_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/bench" +test="$run" +seed=1 +period_ns="$period" > "$out/run.log" 2>&1 || true
if grep -v '^- ' "$out/run.log" | tail -1 | grep -qx 'BENCH PASS'; then
  echo "$name: the $run run passed on $patch" >&2
  exit 1
fi
if ! grep -q -- "$message" "$out/run.log"; then
  echo "$name: the $run run failed on $patch, but not with '$message'" >&2
  grep -E 'Error|ERROR|BENCH' "$out/run.log" | head -5 >&2
  exit 1
fi
grep -m1 -- "$message" "$out/run.log"
echo "$name: the $run run fails on $patch as it must"
