#!/usr/bin/env python3
"""Copies a timing model with every timing group of one pin taken out, for the model comparison's bad input."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
if not start:
    sys.exit(f"model_without_arcs: no pin {pin} in {source}")


def group_end(at):
    depth = 1
    while depth:
        brace = re.compile(r"[{}]").search(text, at)
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
    return at


end = group_end(start.end())
body = text[start.end():end]
timing = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", re.M)
kept, at, dropped = [], 0, 0
for found in timing.finditer(body):
    if found.start() < at:
        continue
    kept.append(body[at:found.start()])
    at = group_end(start.end() + found.end()) - start.end()
    dropped += 1
kept.append(body[at:])
if not dropped:
    sys.exit(f"model_without_arcs: pin {pin} has no timing groups")
open(target, "w").write(text[:start.end()] + "".join(kept) + text[end:])
print(f"model_without_arcs: {dropped} timing groups of {pin} taken out")
