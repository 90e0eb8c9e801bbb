"""Prints the [power] sources of the sign-off configuration: a bump array over the M9 straps of a routed DEF."""
import re
import sys

# Bumps stand on a square grid of 21.6 um, VDD and VSS alternating like a checkerboard, each pad 16 um across
# and wholly inside the L-shaped core. A bump feeds the M9 strap of its net nearest to its centre at three
# points under the pad.
pitch = 21.6
pad = 16.0
core_margin = 2.16

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1).split()
       if value.lstrip("-").isdigit()]
corners = list(zip(die[0::2], die[1::2]))
width = max(x for x, _ in corners)
height = max(y for _, y in corners)
notch_x, notch_y = min((x, y) for x, y in corners if 0 < x < width and 0 < y < height)

special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for net in ("VDD", "VSS"):
    block = re.search(r"- %s .*?;\n(?=\s*-|\s*$)" % net, special, re.S).group(0)
    straps[net] = [(int(x0) / units, int(y0) / units, int(y1) / units)
                   for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block)
                   if x0 == x1]

def inside(x, y):
    low = core_margin + pad / 2
    if not (low <= x <= width - low and low <= y <= height - low):
        return False
    return not (x > notch_x - low and y < notch_y + low)

sources = {"VDD": [], "VSS": []}
columns = int((width - 2 * core_margin - pad) // pitch) + 1
rows = int((height - 2 * core_margin - pad) // pitch) + 1
x_first = (width - (columns - 1) * pitch) / 2
y_first = (height - (rows - 1) * pitch) / 2
for i in range(columns):
    for j in range(rows):
        x, y = x_first + i * pitch, y_first + j * pitch
        if not inside(x, y):
            continue
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        reach = [strap for strap in straps[net] if strap[1] <= y - pad / 2 and y + pad / 2 <= strap[2]]
        strap_x = min(reach, key=lambda strap: abs(strap[0] - x))[0]
        if abs(strap_x - x) > pad / 2:
            sys.exit(f"bumps: no {net} strap under the bump at {x:.2f} {y:.2f}")
        for dy in (-6.0, 0.0, 6.0):
            sources[net].append(f'["M9", {strap_x:.3f}, {y + dy:.2f}]')

for net, points in sources.items():
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("    " + ", ".join(points[start:start + 4]) + ",")
    print("]")
