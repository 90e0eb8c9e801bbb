#!/usr/bin/env python3
"""Copies a block report of the model comparison with one fault: a line that no reader knows in the first path of a
port's check (unread), or that path's slack line taken out (no_slack)."""
import sys

source, target, fault, port, check = sys.argv[1:6]
lines = open(source).read().split("\n")
head = lines.index(f"compare port {port} input {check}") if f"compare port {port} input {check}" in lines \
    else lines.index(f"compare port {port} output {check}")
end = lines.index("compare end", head)
if fault == "unread":
    arrival = next(at for at in range(head, end) if lines[at].endswith("data arrival time"))
    lines.insert(arrival, "   1.000    2.000   step that no reader knows")
elif fault == "no_slack":
    slack = next(at for at in range(head, end) if "slack (" in lines[at])
    del lines[slack]
else:
    sys.exit(f"report_damaged: no fault {fault}")
open(target, "w").write("\n".join(lines))
print(f"report_damaged: {port} {check} in {target} has {fault}")
