#!/bin/sh
# Bad input of the SRAM wrapper's row check: with the window's guard on its even read removed, the design reads the
# row that it writes in the same cycle, and the close_match run must fail on that check
set -eu
cd "$(dirname "$0")/../.."
out=${OUT:-build/row_collision}
rm -rf "$out"
mkdir -p "$out/copy"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

for file in $files; do
  mkdir -p "$out/copy/$(dirname "$file")"
  cp "$file" "$out/copy/$file"
done
patch -s -d "$out/copy" -p1 --fuzz=0 < tests/cases/window_read_on_write.patch
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$out/cells.v" > /dev/null

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module galaxite_ice_tb -Mdir "$out/obj" -o bench \
  "$out/cells.v" model/ice_model_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v \
  $(for file in $files; do echo "$out/copy/$file"; done) tb/galaxite_ice_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/bench" +test=close_match +seed=1 +period_ns="$period" > "$out/run.log" 2>&1 || true
if grep -v '^- ' "$out/run.log" | tail -1 | grep -qx 'BENCH PASS'; then
  echo "row_collision: the close_match run passed with a read of the row being written" >&2
  exit 1
fi
if ! grep -q 'u_window.u_even: read and write of row' "$out/run.log"; then
  echo "row_collision: the close_match run failed, but not on the wrapper's row check" >&2
  grep -E 'Error|ERROR|BENCH' "$out/run.log" | head -5 >&2
  exit 1
fi
grep -m1 'read and write of row' "$out/run.log"
echo "row_collision: the wrapper's row check fails the run on a read of the row being written"
