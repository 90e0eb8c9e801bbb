#!/usr/bin/env python3
"""Cells, registers and area of each module in a netlist that keeps the units apart."""
import glob
import gzip
import os
import re
import sys

lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
areas = {}
for path in glob.glob(f"{lib_dir}/*_RVT_SS_*") + glob.glob(f"{lib_dir}/*_SLVT_SS_*"):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)', lib.read()):
            areas[match.group(1)] = float(match.group(2))
if not areas:
    sys.exit("unit_table: no cell areas read from the libraries")

units = {}
module = None
for line in open(sys.argv[1]):
    header = re.match(r"\s*module\s+([\w$]+)", line)
    if header:
        module = header.group(1)
        units[module] = [0, 0, 0.0]
        continue
    cell = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
    if module and cell and cell.group(1) in areas:
        name = cell.group(1)
        units[module][0] += 1
        units[module][2] += areas[name]
        if name.startswith(("DFF", "SDF")):
            units[module][1] += 1

if not units:
    sys.exit("unit_table: no module found")
print(f"{'module':24s} {'cells':>7s} {'registers':>9s} {'area um2':>9s}")
for name, (cells, registers, area) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{name:24s} {cells:7d} {registers:9d} {area:9.1f}")
print(f"{'total':24s} {sum(u[0] for u in units.values()):7d} {sum(u[1] for u in units.values()):9d} "
      f"{sum(u[2] for u in units.values()):9.1f}")
