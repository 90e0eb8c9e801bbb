#!/bin/sh
# Power-up rule's bad input: exits 0 only if the config run fails on it and passes under the rule
set -eu
cd "$(dirname "$0")/../.."
out=${OUT:-build/power_up_breach}
mkdir -p "$out"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The SRAM wrappers' clock gates are cells of the kit, taken from its own models.
python3 checks/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog" "$out/cells.v" > /dev/null

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_up_stray_request_tb -Mdir "$out" -o bench \
  "$out/cells.v" model/ice_model_pkg.sv tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v $files \
  tb/galaxite_ice_tb.sv tests/cases/power_up_stray_request.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

passes() {
  "$out/bench" +test=config +seed=1 +period_ns="$period" "$@" > "$out/run.log" 2>&1 || true
  grep -v '^- ' "$out/run.log" | tail -1 | grep -qx 'BENCH PASS'
}

# Early release: the stray CTRL write must be seen
if passes +power_up_release_ns=35; then
  echo "power_up_breach: the config run passed with rst_n released 35 ns after pclk started" >&2
  exit 1
fi
cp "$out/run.log" "$out/early.log"
if ! grep -q 'ERROR CTRL after power-up reads 00002200' "$out/early.log"; then
  echo "power_up_breach: the config run failed, but not on the stray CTRL write" >&2
  grep -E 'ERROR|BENCH' "$out/early.log" | head -5 >&2
  exit 1
fi

# The same start under the rule
if ! passes; then
  echo "power_up_breach: the config run failed under the power-up rule" >&2
  grep -E 'ERROR|BENCH' "$out/run.log" | head -5 >&2
  exit 1
fi
grep -E 'against the power-up rule|ERROR' "$out/early.log"
echo "power_up_breach: the config run fails on the early release and passes under the rule"
