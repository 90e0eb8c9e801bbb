#!/bin/sh
# Unit test of the LZ compressor, A0 (LAZY=0) and B0 (LAZY=1), three seeds each.
# SIM is the simulator command. It takes a file list after -f, the top after
# --top, top parameters as -GNAME=VALUE and plusargs for the run, and exits
# non-zero when the bench reports an error. SIM_DIR names its build folder, so
# each revision builds once for its three seeds.
set -eu
cd "$(dirname "$0")/../../.."
: "${SIM:?set SIM to the simulator command}"
for lazy in 0 1; do
  for seed in 1 2 3; do
    echo "LAZY=$lazy seed=$seed"
    SIM_DIR=${UNIT_OUT:-build/unit}/lz_lazy$lazy $SIM -f tests/unit/lz/files.f --top tb_lz -GLAZY=$lazy +seed=$seed
  done
done
