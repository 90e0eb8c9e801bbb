#!/bin/sh
# Register crossing test. SIM is a command that compiles and runs the sources
# given to it, with the plusargs that follow; SIM_DIR names its build folder.
set -eu
cd "$(dirname "$0")/../../.."
: "${SIM:?set SIM to the simulator command}"
out=${UNIT_OUT:-build/unit}/apb
mkdir -p "$out"

# Core clock at speed, then slower than pclk
for clk_ns in 0.909 25; do
  echo "clk_ns=$clk_ns"
  log=$out/run_$clk_ns.log
  status=0
  SIM_DIR=$out $SIM -f tests/unit/apb/files.f --top apb_regs_tb +clk_ns=$clk_ns > "$log" 2>&1 || status=$?
  cat "$log"
  if [ "$status" -ne 0 ] || ! grep -q "^APB PASS" "$log"; then
    echo "run.sh: register crossing test failed at clk_ns=$clk_ns" >&2
    exit 1
  fi
done
