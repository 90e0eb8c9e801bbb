#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one key macro turned to face west, ingress_valid moved to the north edge and
one SRAM clock gate's test enable cut from scan_en, one spare cell moved 20 um east of its cluster and one spare input
taken off its tie net. The floorplan check must fail on it."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, turned = re.subn(r"(- u_ring\.u_keys\.g_macro\\\[0\\\]\.u_sram\.u_macro fakeram_256x128 \+ (?:FIXED|FIRM) \( \d+ \d+ \)) FN",
                       r"\1 N", text, count=1)
pin = re.search(r"- ingress_valid \+ NET ingress_valid.*?PLACED \( (\d+) (\d+) \) N ;", text, re.S)
if not turned or not pin:
    sys.exit("bad_placement: the key macro or the ingress_valid pin was not found")
die = re.search(r"DIEAREA .*?\( (\d+) (\d+) \) ;", text)
top = max(int(value) for value in re.findall(r"\( \d+ (\d+) \)", die.group(0)))
text = text[:pin.start(1)] + f"{int(pin.group(1)) + 100000} {top - 96}" + text[pin.end(2):]
text, cut = re.subn(r" \( u_ring\.u_keys\.g_macro\\\[0\\\]\.u_sram\.u_gate\.u_icg SE \)", "", text, count=1)
if not cut:
    sys.exit("bad_placement: the key macro's clock gate has no test enable to cut")
moved = re.search(r"- spare_c07_nand2x1_0 \S+ \+ FIXED \( (\d+) (\d+) \)", text)
if not moved:
    sys.exit("bad_placement: spare_c07_nand2x1_0 was not found")
text = text[:moved.start(1)] + str(int(moved.group(1)) + 20000) + text[moved.end(1):]
text, untied = re.subn(r" \( spare_c03_nor2x1_1 A \)", "", text, count=1)
if not untied:
    sys.exit("bad_placement: spare_c03_nor2x1_1 A is not on a net")
open(target, "w").write(text)
