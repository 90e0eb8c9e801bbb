"""Reach of a spare cluster: the delay that a two-gate change adds at SS against the distance from the logic it joins.

A change taps a net of the base (driven by the joined cell), runs d um to a spare, through a second spare and back
d um to the endpoint. Each stage is timed from the SS Liberty tables at its input slew and load, and each wire by
its Elmore delay, with the slew at the far end grown by the wire. The tap also loads the joined net, which slows the
paths that already run through it; that cost is printed apart. Usage: spare_reach.py LIBERTY...
"""
import gzip
import math
import re
import sys

# M2 and M3 from the flow's layer values: ohm per um and fF per um
WIRE_R = 41.0
WIRE_C = 0.17
BUDGET_PS = 200.0
SLEW_LIMIT_PS = 320.0
JOINED = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R"]
SPARES = ["NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
ENDPOINT_FF = 0.6


def read_cells(paths):
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            cells[name] = block
    return cells


def table(block, kind):
    """The first arc's table of a kind, as (slews, loads, rows)."""
    at = block.find(kind + " (")
    if at < 0:
        sys.exit(f"spare_reach: no {kind} table")
    segment = block[at:at + 3000]
    slews = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"\)', segment).group(1).split(",")]
    loads = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"\)', segment).group(1).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in
            re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", segment, re.S).group(1))]
    return slews, loads, rows


def lookup(tab, slew, load):
    slews, loads, rows = tab

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    fs = (slew - slews[i]) / (slews[i + 1] - slews[i])
    fl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + fl * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + fl * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + fs * (high - low)


def stage(block, slew, load):
    """Worse of rise and fall: delay and output slew."""
    delay = max(lookup(table(block, "cell_rise"), slew, load), lookup(table(block, "cell_fall"), slew, load))
    out = max(lookup(table(block, "rise_transition"), slew, load), lookup(table(block, "fall_transition"), slew, load))
    return delay, out


def pin_cap(block):
    caps = [float(v) for v in re.findall(r"\n\s*capacitance\s*:\s*([\d.]+)", block)]
    return max(caps) if caps else 0.6


def wire(length, load, slew):
    """Elmore delay of a wire into a load, and the slew at its far end."""
    elmore = WIRE_R * length * (WIRE_C * length / 2 + load) / 1000.0
    return elmore, math.sqrt(slew ** 2 + (2.2 * elmore) ** 2)


def change(cells, joined, first, second, distance):
    """Delay that the change adds over a direct connection, the slews it meets, and the joined net's own cost."""
    slew_in = 20.0
    first_cap = pin_cap(cells[first])
    second_cap = pin_cap(cells[second])
    direct, _ = stage(cells[joined], slew_in, ENDPOINT_FF)
    out_delay, out_slew = stage(cells[joined], slew_in, WIRE_C * distance + first_cap)
    w1, s1 = wire(distance, first_cap, out_slew)
    d1, sl1 = stage(cells[first], s1, second_cap)
    d2, sl2 = stage(cells[second], sl1, WIRE_C * distance + ENDPOINT_FF)
    w2, s2 = wire(distance, ENDPOINT_FF, sl2)
    tap_cost = out_delay - stage(cells[joined], slew_in, ENDPOINT_FF + 1.0)[0]
    return out_delay + w1 + d1 + d2 + w2 - direct, max(out_slew, sl2, s2), tap_cost


cells = read_cells(sys.argv[1:])
missing = [name for name in JOINED + SPARES if name not in cells]
if missing:
    sys.exit(f"spare_reach: {missing} are not in the libraries")
print(f"{'joined':22s} {'spares':40s} {'reach um':>8s} {'slew ps':>8s} {'tap ps':>7s}")
for joined in JOINED:
    for first, second in [("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"), ("INVx2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R"),
                          ("AO22x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R")]:
        reach = 0
        for distance in range(1, 200):
            added, slew, _ = change(cells, joined, first, second, distance)
            if added > BUDGET_PS or slew > SLEW_LIMIT_PS:
                break
            reach = distance
        _, slew, tap = change(cells, joined, first, second, reach)
        print(f"{joined:22s} {first + ' + ' + second:40s} {reach:8d} {slew:8.0f} {tap:7.0f}")
