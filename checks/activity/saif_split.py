#!/usr/bin/env python3
"""Splits a SAIF file from the simulator for the timer, whose SAIF reader stops at a name that holds '/'.

Only the block's scope is kept. Instances named with '/' (the netlist's flat names from kept modules) leave it, and their pins go into a
table of pin, transitions per clock period and duty, which flow/own_power.tcl sets one by one. Nets named with '/'
are dropped, since the reader takes only pins. Every line must parse, or nothing is written.

A dump started at FROM_NS still counts the time before it as low and in its duration, so that time is taken
off both.

Usage: saif_split.py SAIF SCOPE PERIOD_NS FROM_NS OUT_SAIF OUT_PINS"""
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")
HEADER = re.compile(r"^\s*\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE"
                    r"|DURATION)\b(.*)$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    sys.exit(f"saif_split: {message}")


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[-1])
    source, scope, period_ns, from_ns, out_saif, out_pins = sys.argv[1:]
    from_ns = float(from_ns)
    scope = scope.split("/")
    period = float(period_ns) * 1e-9

    timescale = None
    duration = None
    blocks = []
    stack = []
    skipped_depth = None
    kept = []
    pins = []
    counts = {"instances": 0, "outside instances": 0, "moved instances": 0, "moved pins": 0, "dropped nets": 0}

    with open(source) as saif:
        for number, line in enumerate(saif, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            instance = INSTANCE.match(text)
            net = NET.match(text)
            header = HEADER.match(text)
            keep = skipped_depth is None

            if stripped == "(SAIFILE":
                blocks.append(("file", True))
            elif instance:
                name = instance.group(1)
                stack.append(name)
                counts["instances"] += 1
                if keep and stack[:len(scope)] != scope and scope[:len(stack)] != stack:
                    # The bench, the model and other parts outside the block leave the file.
                    skipped_depth = len(stack)
                    keep = False
                    counts["outside instances"] += 1
                elif keep and "/" in name:
                    if stack[:-1] != scope:
                        fail(f"line {number}: '{name}' holds '/' and is not a cell of {'/'.join(scope)}")
                    skipped_depth = len(stack)
                    keep = False
                    counts["moved instances"] += 1
                blocks.append(("instance", keep))
            elif stripped == "(NET":
                # Nets above the block's scope are the bench's, so their block goes too.
                keep = keep and len(stack) >= len(scope)
                blocks.append(("net", keep))
            elif net:
                name = net.group(2)
                if not blocks or blocks[-1][0] != "net":
                    fail(f"line {number}: net outside a NET block")
                keep = blocks[-1][1]
                if skipped_depth is not None:
                    # Only a moved instance's own ports are pins; nets further down are the cell's inside.
                    if len(stack) == skipped_depth and "/" in stack[-1]:
                        high, changes = int(net.group(4)), int(net.group(8))
                        pins.append((stack[-1], name, changes, high))
                        counts["moved pins"] += 1
                elif keep and "/" in name:
                    counts["dropped nets"] += 1
                    keep = False
            elif stripped == ")":
                if not blocks:
                    fail(f"line {number}: ')' closes nothing")
                kind, keep = blocks.pop()
                if kind == "instance":
                    if skipped_depth == len(stack):
                        skipped_depth = None
                    stack.pop()
            elif header:
                key, rest = header.group(1), header.group(2).strip().rstrip(")").strip()
                if key == "TIMESCALE":
                    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", rest)
                    if not match:
                        fail(f"line {number}: timescale '{rest}'")
                    timescale = int(match.group(1)) * UNITS[match.group(2)]
                elif key == "DURATION":
                    duration = int(rest)
            elif not (stripped.startswith("//") or stripped == ""):
                fail(f"line {number}: unparsed: {text}")
            if keep:
                kept.append(text)

    if blocks:
        fail(f"{len(blocks)} blocks left open at the end")
    if timescale is None or not duration:
        fail("no TIMESCALE or DURATION")
    before = round(from_ns * 1e-9 / timescale)
    duration -= before
    if duration <= 0:
        fail(f"the dump ends before {from_ns} ns")
    seconds = duration * timescale
    for index, text in enumerate(kept):
        if text.startswith("(DURATION"):
            kept[index] = f"(DURATION {duration})"
            continue
        match = NET.match(text)
        if match and before:
            low = int(match.group(3)) - before
            if low < 0:
                fail(f"{match.group(2)} is low for less than the time before the dump")
            kept[index] = text.replace(f"(T0 {match.group(3)})", f"(T0 {low})", 1)

    with open(out_saif, "w") as output:
        output.write("\n".join(kept) + "\n")
    with open(out_pins, "w") as output:
        output.write(f"# instance, pin, transitions per {period_ns} ns clock period, duty, transitions per second; "
                     f"{seconds:.6e} s of activity\n")
        for instance, pin, changes, high in pins:
            output.write(f"{instance} {pin} {changes * period / seconds:.9g} {high / duration:.9g} "
                         f"{changes / seconds:.9g}\n")
    print(f"saif_split: {counts['instances']} instances over {seconds * 1e9:.3f} ns, {counts['outside instances']} "
          f"outside {'/'.join(scope)} dropped, {counts['moved instances']} "
          f"instances with {counts['moved pins']} pins moved to {out_pins}, {counts['dropped nets']} nets dropped")


if __name__ == "__main__":
    main()
