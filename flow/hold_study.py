#!/usr/bin/env python3
"""Hold buffers by stage, zone and cause, and sign-off's hold slack at FF minus the flow's where they feed."""
import argparse
import collections
import re
import statistics
import sys
import tkinter

CAUSES = ("SRAM input", "scan shift", "register", "output port")


def fail(message):
    print(f"hold_study: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    group = None
    for line in open(path):
        header = re.match(r"min_delay/hold group (\S+)", line)
        if header:
            group = header.group(1)
            continue
        row = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if row and group == "clk":
            name = row.group(1).replace("\\", "")
            slacks[name] = min(float(row.group(4)), slacks.get(name, float("inf")))
    if not slacks:
        fail(f"no clk hold slacks in {path}")
    return slacks


def read_signoff(folder, mode, corner):
    slacks = {}
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            name = fields[5].replace("\\", "")
            slacks[name] = min(float(fields[4]) * 1000, slacks.get(name, float("inf")))
    if not slacks:
        fail(f"no hold slacks in {path}")
    return slacks


def read_buffers(path):
    tcl = tkinter.Tcl()
    zones, buffers = {}, {}
    for line in open(path):
        words = tcl.splitlist(line.strip())
        if words[0] == "density":
            zones[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "hold":
            _, name, master, area, zone, reach = words
            ends = [tcl.splitlist(end) for end in tcl.splitlist(reach)]
            buffers[name.replace("\\", "")] = dict(master=master, area=float(area), zone=zone,
                                                   ends=[(end[0].replace("\\", ""), end[1], end[2] == "1") for end in ends])
    if not zones:
        fail(f"no zones in {path}")
    return zones, buffers


def cause(ends):
    kinds = set()
    for pin, master, macro in ends:
        if macro:
            kinds.add("SRAM input")
        elif master == "port":
            kinds.add("output port")
        elif pin.endswith("/SI"):
            kinds.add("scan shift")
        else:
            kinds.add("register")
    return next((kind for kind in CAUSES if kind in kinds), "none")


def spread(values):
    values = sorted(values)
    return values[0], values[len(values) // 100], statistics.fmean(values), len(values)


parser = argparse.ArgumentParser()
parser.add_argument("--buffers", required=True, help="hold buffers of the final database")
parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "BUFFERS"),
                    help="a stage and the hold buffers of its database, earliest first")
parser.add_argument("--view", nargs=2, action="append", default=[], metavar=("NAME", "SLACKS"),
                    help="a view of the flow and its hold slacks at FF")
parser.add_argument("--signoff", required=True, help="sign-off's run folder")
parser.add_argument("--near", type=float, default=20.0, help="flow slack under which an endpoint counts as near")
parser.add_argument("--extracted", help="the view on extracted wires, against which the others are also compared")
arguments = parser.parse_args()

zones, buffers = read_buffers(arguments.buffers)
seen = set()
stages = {}
for stage, path in arguments.stage:
    names = set(read_buffers(path)[1]) - seen
    for name in names:
        stages[name] = stage
    seen |= names
last = "final"
for name in buffers:
    stages.setdefault(name, last)

# Buffers by zone and cause
print(f"hold buffers: {len(buffers)}, {sum(b['area'] for b in buffers.values()):.1f} um2")
count = collections.Counter()
for name, buffer in buffers.items():
    buffer["cause"] = cause(buffer["ends"])
    count[buffer["zone"], buffer["cause"]] += 1
    count["stage", stages[name], buffer["cause"]] += 1
print(f"{'zone':18s}" + "".join(f"{kind:>13s}" for kind in CAUSES) + f"{'total':>7s}{'um2':>7s}{'density':>9s}{'without':>9s}")
for zone, (free, used) in zones.items():
    area = sum(b["area"] for b in buffers.values() if b["zone"] == zone)
    row = [count[zone, kind] for kind in CAUSES]
    print(f"{zone:18s}" + "".join(f"{value:13d}" for value in row) +
          f"{sum(row):7d}{area:7.1f}{100 * used / free:8.1f}%{100 * (used - area) / free:8.1f}%")
for stage in [stage for stage, _ in arguments.stage] + [last]:
    row = [count["stage", stage, kind] for kind in CAUSES]
    print(f"{stage:18s}" + "".join(f"{value:13d}" for value in row) + f"{sum(row):7d}")

# Sign-off minus flow, on the endpoints that the buffers feed and on those near the margin
touched = {pin for buffer in buffers.values() for pin, _, _ in buffer["ends"]}
signoff = read_signoff(arguments.signoff, "func", "FF")
shift = read_signoff(arguments.signoff, "shift", "FF")
timed = {pin for pin in touched if pin in signoff}
print(f"endpoints fed: {len(touched)}, of which sign-off times {len(timed)}; "
      f"shift differs from func on {sum(1 for pin in timed if shift.get(pin) != signoff[pin])}")
print(f"sign-off hold at FF on them: worst {min(signoff[pin] for pin in timed):.2f} ps")
print(f"{'view':24s}{'set':>8s}{'n':>7s}{'worst':>8s}{'p99':>8s}{'mean':>8s}{'flow worst':>12s}")
views = {view: read_slacks(path) for view, path in arguments.view}
for view, flow in views.items():
    near = [pin for pin in flow if pin in signoff and flow[pin] < arguments.near]
    for label, pins in (("fed", [pin for pin in timed if pin in flow]), (f"<{arguments.near:g}", near)):
        if not pins:
            fail(f"{view}: no endpoints in {label}")
        worst, p99, mean, size = spread(signoff[pin] - flow[pin] for pin in pins)
        print(f"{view:24s}{label:>8s}{size:7d}{worst:8.2f}{p99:8.2f}{mean:8.2f}{min(flow[pin] for pin in pins):12.2f}")

# How far each view moves once extracted, near the margin
if arguments.extracted:
    extracted = views[arguments.extracted]
    print(f"{'extracted minus view':24s}{'set':>8s}{'n':>7s}{'worst':>8s}{'p99':>8s}{'mean':>8s}")
    for view, flow in views.items():
        if view == arguments.extracted:
            continue
        pins = [pin for pin in flow if pin in extracted and flow[pin] < arguments.near]
        worst, p99, mean, size = spread(extracted[pin] - flow[pin] for pin in pins)
        print(f"{view:24s}{'<' + format(arguments.near, 'g'):>8s}{size:7d}{worst:8.2f}{p99:8.2f}{mean:8.2f}")
