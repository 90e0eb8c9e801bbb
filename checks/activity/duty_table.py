#!/usr/bin/env python3
"""Table of SRAM port duty from the macro duty probe's lines in one or more run logs.

Usage: duty_table.py [--ports N] NAME=LOG ...  Each log must hold the bench's pass line and one DUTY line for each
of the N ports (read and write of every macro), or the table is not written."""
import argparse
import re
import sys

LINE = re.compile(r"^DUTY (\S+)\.u_duty_(?:read|write) (\w+) (read|write) (\d+) (\d+) (\d+) (\d+)$")
PREFIX = "galaxite_ice_tb.dut."


def fail(message):
    sys.exit(f"duty_table: {message}")


def read_log(name, path):
    ports = {}
    passed = False
    for line in open(path):
        line = line.rstrip("\n")
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("DUTY "):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        instance, macro, port, accessed, cycles, window_accessed, window_cycles = match.groups()
        if instance.startswith(PREFIX):
            instance = instance[len(PREFIX):]
        key = (instance, port)
        if key in ports:
            fail(f"{path}: {instance} {port} counted twice")
        ports[key] = (macro,) + tuple(int(value) for value in (accessed, cycles, window_accessed, window_cycles))
    if not passed:
        fail(f"{path}: the {name} run did not pass")
    return ports


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", type=int, default=40)
    parser.add_argument("runs", nargs="+", metavar="NAME=LOG")
    args = parser.parse_args()

    for run in args.runs:
        name, _, path = run.partition("=")
        if not path:
            fail(f"'{run}' is not NAME=LOG")
        ports = read_log(name, path)
        if len(ports) != args.ports:
            fail(f"{path}: {len(ports)} ports counted, {args.ports} expected")

        rows = []
        for (instance, port), (macro, accessed, cycles, window_accessed, window_cycles) in sorted(ports.items()):
            rows.append([instance, macro, port, str(accessed), str(cycles), percent(accessed, cycles),
                         str(window_accessed), str(window_cycles), percent(window_accessed, window_cycles)])
        totals = [sum(values[index] for values in ports.values()) for index in range(1, 5)]
        rows.append(["all ports", "", "", str(totals[0]), str(totals[1]), percent(totals[0], totals[1]),
                     str(totals[2]), str(totals[3]), percent(totals[2], totals[3])])

        header = ["Instance", "Macro", "Port", "Accessed", "Cycles", "Duty %", "Accessed (window)", "Cycles (window)",
                  "Duty % (window)"]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(f"{name} ({path})\n")
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
