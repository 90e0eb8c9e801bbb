#!/usr/bin/env python3
"""Copies a routed DEF with the wiring of one clock net taken out, for the clock check's bad input."""
import sys

source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
out = []
inside = False
removed = 0
for line in lines:
    stripped = line.strip()
    if stripped.startswith(f"- {net} ("):
        inside = True
    elif inside and stripped.startswith("- "):
        inside = False
    if inside and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
        removed += 1
        if stripped.endswith(";"):
            out.append("      ;")
            inside = False
        continue
    out.append(line)
if not removed:
    sys.exit(f"unrouted_clock_net: no wiring of {net} found in {source}")
open(target, "w").write("\n".join(out))
print(f"unrouted_clock_net: {removed} wiring lines of {net} removed")
