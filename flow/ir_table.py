"""Prints the worst static drop of each rail from sign-off reports of the bump-pitch study, one row a report."""
import json
import re
import sys

print(f"{'run':<16} {'VDD %':>7} {'VDD mV':>7} {'VSS %':>7} {'VSS mV':>7}  worst VDD point")
for path in sys.argv[1:]:
    report = json.load(open(path))
    ir = report["checks"].get("ir")
    if ir is None or ir["status"] not in ("pass", "fail"):
        sys.exit(f"ir_table: no finished ir check in {path}")
    row = {}
    for item in ir["items"]:
        found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (.*)", item["text"])
        if not found:
            sys.exit(f"ir_table: unread item in {path}: {item['text']}")
        row[item["name"].split("/")[1]] = found.groups()
    if set(row) != {"VDD", "VSS"}:
        sys.exit(f"ir_table: {path} lacks a rail: {sorted(row)}")
    name = report["name"]
    print(f"{name:<16} {float(row['VDD'][0]):7.2f} {float(row['VDD'][1]):7.1f} {float(row['VSS'][0]):7.2f} "
          f"{float(row['VSS'][1]):7.1f}  {row['VDD'][2]}")
