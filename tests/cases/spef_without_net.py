#!/usr/bin/env python3
"""Copies a SPEF with one net's parasitics taken out, for the views' bad input."""
import re
import sys

source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
if not index:
    sys.exit(f"spef_without_net: {net} not in the name map of {source}")
block = re.search(rf"^\*D_NET \*{index.group(1)} .*?^\*END\n", text, re.M | re.S)
if not block:
    sys.exit(f"spef_without_net: no parasitics of {net} in {source}")
open(target, "w").write(text[:block.start()] + text[block.end():])
print(f"spef_without_net: parasitics of {net} removed")
