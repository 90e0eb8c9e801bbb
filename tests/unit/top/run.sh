#!/bin/sh
# Builds and runs the top-level smoke test from the repository root.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_top
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module galaxite_ice_smoke_tb -Mdir "$out" -o smoke \
  tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v \
  $files tests/unit/top/galaxite_ice_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/smoke" | tee "$out/run.log"
grep -v "^- " "$out/run.log" | tail -1 | grep -qx "SMOKE PASS"
