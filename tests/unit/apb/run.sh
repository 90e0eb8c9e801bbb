#!/bin/sh
# Builds and runs the register crossing test from the repository root.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_apb
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module apb_regs_tb -Mdir "$out" -o apb_regs \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/apb_regs.sv tests/unit/apb/apb_regs_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
# Core clock at speed, then slower than pclk
for clk_ns in 0.909 25; do
  "$out/apb_regs" +clk_ns=$clk_ns | tee "$out/run_$clk_ns.log"
  grep -q "^APB PASS" "$out/run_$clk_ns.log"
done
