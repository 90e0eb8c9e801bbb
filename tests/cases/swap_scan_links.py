#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which two links of scan chain 3 are swapped: the 100th flop takes the scan
input of the 400th and the other way round, so the flops between them close into a loop and the chain comes 300
flops short. The scan shift check must fail on it. Usage: swap_scan_links.py NETLIST COPY"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "scan_shift"))
import netlist as netlist_reader

source, target = sys.argv[1], sys.argv[2]
design = netlist_reader.Netlist(source)

# Chain 3 in order. A link may pass buffers, delay cells and inverters that repair put on it, and these may also
# drive functional loads, so each next flop is sought breadth first.
def next_flop(net):
    queue = [net]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        loads = design.loads.get(net, [])
        for name, pin in loads:
            if pin == "SI" and design.cells[name].startswith("SDFH"):
                return name
        for name, pin in loads:
            if re.match(r"(BUF|INV|HB)", design.cells[name]) and design.pins[name].get("Y") not in seen:
                seen.add(design.pins[name].get("Y"))
                queue.append(design.pins[name].get("Y"))
    return None


net = "scan_in[3]"
chain = []
while len(chain) < 400:
    flop = next_flop(net)
    if flop is None:
        sys.exit(f"swap_scan_links: chain 3 ends after {len(chain)} flops at {net}")
    chain.append(flop)
    net = design.pins[flop]["QN"]

first, second = chain[99], chain[399]
text = open(source).read()


def scan_input(name):
    match = re.search(r"\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    link = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match.start(1) + link.start(1), match.start(1) + link.end(1)


spans = sorted([scan_input(first), scan_input(second)])
(start_a, end_a), (start_b, end_b) = spans
net_a, net_b = text[start_a:end_a], text[start_b:end_b]
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
open(target, "w").write(text)
print(f"swap_scan_links: {first} and {second} of chain 3 swapped their scan inputs")
