#!/usr/bin/env python3
"""Table of the timer's power reports, in mW, for one or more runs.

Usage: power_table.py [--signoff REPORT_JSON] NAME=PREFIX ...  PREFIX.power is flow/own_power.tcl's report,
PREFIX.log the run's log and PREFIX.pins the table of saif_split.py, whose length of activity must equal the run's
window. Every group row, the annotation counts and the run's activity window must be found, and
no pin may be left unannotated, or no table is written. With --signoff, sign-off's own figures of its workload run
are added for comparison."""
import argparse
import json
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
ROW = re.compile(r"^(\w+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+[0-9.]+%$")
COLUMNS = ["Total", "Macro", "Clock", "Sequential", "Combinational", "Leakage", "Internal", "Switching"]


def fail(message):
    sys.exit(f"power_table: {message}")


def read_run(prefix):
    groups = {}
    annotation = {}
    macros = {}
    master = None
    for line in open(f"{prefix}.power"):
        match = re.match(r"^macro (\w+)$", line.strip())
        if match:
            master = match.group(1)
            macros[master] = [0, 0.0]
            continue
        match = re.match(r"^([-+0-9.eE]+) +([-+0-9.eE]+) +([-+0-9.eE]+) +([-+0-9.eE]+) +\S+$", line.strip())
        if master and match:
            macros[master][0] += 1
            macros[master][1] += float(match.group(4)) * 1e3
            continue
        match = ROW.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
            continue
        match = re.match(r"^(saif|vcd|user|input|clock|constant|unannotated|propagated)\s+(\d+)$", line.strip())
        if match:
            annotation[match.group(1)] = int(match.group(2))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{prefix}.power: no row for {', '.join(missing)}")
    if "unannotated" not in annotation:
        fail(f"{prefix}.power: no annotation counts")
    if annotation["unannotated"]:
        fail(f"{prefix}.power: {annotation['unannotated']} pins without activity")

    window = [None, None]
    for line in open(f"{prefix}.log"):
        match = re.match(r"^ACTIVITY (from|to) ([0-9.]+) ns", line)
        if match:
            window[match.group(1) == "to"] = float(match.group(2))
    if None in window:
        fail(f"{prefix}.log: the activity window is not stated")
    header = open(f"{prefix}.pins").readline()
    match = re.search(r"; ([0-9.e+-]+) s of activity$", header.strip())
    if not match:
        fail(f"{prefix}.pins: no length of activity in its first line")
    if abs(float(match.group(1)) * 1e9 - (window[1] - window[0])) > 1.0:
        fail(f"{prefix}.pins: {float(match.group(1)) * 1e9:.3f} ns of activity, the run's window is "
             f"{window[1] - window[0]:.3f} ns")

    total = groups["Total"]
    figures = {
        "Total": total[3], "Macro": groups["Macro"][3], "Clock": groups["Clock"][3],
        "Sequential": groups["Sequential"][3], "Combinational": groups["Combinational"][3],
        "Leakage": total[2], "Internal": total[0], "Switching": total[1],
    }
    pad = groups["Pad"][3]
    if abs(sum(figures[name] for name in ["Macro", "Clock", "Sequential", "Combinational"]) + pad - total[3]) > 0.01:
        fail(f"{prefix}.power: the groups do not add up to the total")
    if not macros or any(count == 0 for count, _ in macros.values()):
        fail(f"{prefix}.power: no SRAM instances reported")
    if abs(sum(power for _, power in macros.values()) - figures["Macro"]) > 0.01:
        fail(f"{prefix}.power: the SRAM instances do not add up to the macro group")
    annotated = ", ".join(f"{key} {value}" for key, value in annotation.items() if key != "unannotated")
    annotated += "; " + ", ".join(f"{count} {name} {power:.2f} mW" for name, (count, power) in macros.items())
    return figures, f"{window[0]:.0f} to {window[1]:.0f}", annotated


def signoff_figures(path):
    figures = json.load(open(path))["figures"]
    names = {"Total": "power_mw", "Macro": "macro_power_mw", "Clock": "clock_power_mw",
             "Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
             "Leakage": "leakage_power_mw", "Internal": "internal_power_mw", "Switching": "switching_power_mw"}
    missing = [key for key in names.values() if key not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    window = f"0 to {figures['workload_ns']:.0f}" if "workload_ns" in figures else "whole run"
    return {column: figures[key] for column, key in names.items()}, window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff")
    parser.add_argument("runs", nargs="+", metavar="NAME=PREFIX")
    args = parser.parse_args()

    header = ["Run", "Window (ns)"] + COLUMNS
    rows = []
    notes = []
    for run in args.runs:
        name, _, prefix = run.partition("=")
        if not prefix:
            fail(f"'{run}' is not NAME=PREFIX")
        figures, window, annotated = read_run(prefix)
        rows.append([name, window] + [f"{figures[column]:.2f}" for column in COLUMNS])
        notes.append(f"{name}: pins {annotated}")
        if args.signoff and name == "workload":
            reference, reference_window = signoff_figures(args.signoff)
            rows.append(["sign-off", reference_window] + [f"{reference[column]:.2f}" for column in COLUMNS])
            rows.append(["difference", ""] + [f"{figures[column] - reference[column]:+.2f}" for column in COLUMNS])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("Power at TT in mW\n")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
