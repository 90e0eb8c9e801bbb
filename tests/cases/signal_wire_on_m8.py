#!/usr/bin/env python3
"""Writes a copy of a routed DEF in which the first routed signal net gets a 2 um wire on M8, a supply-only layer.
The routed floorplan check must fail on its routing layers. Usage: signal_wire_on_m8.py DEF COPY"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit("signal_wire_on_m8: no NETS section")
route = re.compile(r"^( +)\+ ROUTED M\d \( (\d+) (\d+) \).*\n", re.M).search(text, nets)
if not route:
    sys.exit("signal_wire_on_m8: no routed signal net")
indent, x, y = route.group(1), int(route.group(2)), int(route.group(3))
wire = f"{indent}NEW M8 ( {x} {y} ) ( {x + 2000} * )\n"
open(target, "w").write(text[:route.end()] + wire + text[route.end():])
