#!/usr/bin/env python3
"""Cells and area of each unit in a flat routed netlist. Registers and macros keep their unit in their names;
other cells are counted with the unit whose register or macro input they reach first, going back through
the logic, and cells on clock pins' paths as the clock tree."""
import collections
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
    sys.exit("unit_table_routed: no cell areas read from the libraries")

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Instances and their nets
text = open(sys.argv[1]).read()
body = text[text.index(");", text.index("module ")) + 2:]
instances = {}
for statement in body.split(";"):
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("input", "output", "wire", "assign", "endmodule"):
        continue
    cell, name, connections = match.groups()
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
        pins[pin] = re.findall(r"\\\S+|[\w$\[\]]+", expression.strip("{} \n"))
    instances[name.lstrip("\\")] = (cell, pins)
if not instances:
    sys.exit("unit_table_routed: no instances read")

drivers = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if pin in OUTPUTS:
            for net in nets:
                drivers[net] = name

def is_state(cell):
    return cell.startswith(("DFF", "SDF", "fake"))

def unit_of(name):
    return re.split(r"[./]", name)[0]

unit = {}

# Clock paths: back from every clock pin through buffers, inverters and clock gates
queue = collections.deque()
for name, (cell, pins) in instances.items():
    for pin in CLOCK_PINS & pins.keys():
        queue.extend(pins[pin])
while queue:
    source = drivers.get(queue.popleft())
    if source is None or source in unit:
        continue
    cell, pins = instances[source]
    if not cell.startswith(("BUF", "INV", "CKINV", "ICG", "HB")):
        continue
    unit[source] = "clock tree and gates"
    for pin in ("A", "CLK"):
        queue.extend(pins.get(pin, []))

# Registers and macros, then their input logic, all units at once
queue = collections.deque()
for name in sorted(instances):
    cell, pins = instances[name]
    if is_state(cell):
        unit[name] = unit_of(name)
        queue.append(name)
while queue:
    sink = queue.popleft()
    for pin, nets in instances[sink][1].items():
        if pin in OUTPUTS or pin in CLOCK_PINS:
            continue
        for net in nets:
            source = drivers.get(net)
            if source is None or source in unit or is_state(instances[source][0]):
                continue
            unit[source] = unit[sink]
            queue.append(source)

totals = {}
for name, (cell, pins) in instances.items():
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or cell.startswith("fake"):
        continue
    if cell not in areas:
        sys.exit(f"unit_table_routed: no area for {cell}")
    entry = totals.setdefault(unit.get(name, "ports, ties and gate enables"), [0, 0, 0.0])
    entry[0] += 1
    entry[1] += cell.startswith(("DFF", "SDF"))
    entry[2] += areas[cell]

print(f"{'unit':30s} {'cells':>7s} {'registers':>9s} {'area um2':>9s}")
for name, (cells, registers, area) in sorted(totals.items(), key=lambda item: -item[1][2]):
    print(f"{name:30s} {cells:7d} {registers:9d} {area:9.1f}")
print(f"{'total':30s} {sum(t[0] for t in totals.values()):7d} {sum(t[1] for t in totals.values()):9d} "
      f"{sum(t[2] for t in totals.values()):9.1f}")
