"""Prints the [power] sources of the sign-off configuration: a bump array over the M9 straps of a routed DEF.

With --config BASE, writes BASE with its [power] sources replaced by this array, for a study of the drop against
the bump pitch."""
import argparse
import re
import sys

# Bumps stand on a square grid of 21.6 um, VDD and VSS alternating like a checkerboard, each pad 16 um across
# and wholly inside the L-shaped core. A bump feeds each M9 strap of its net under the pad at three points.
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=21.6)
parser.add_argument("--align", action="store_true", help="shift the array so that every pad covers two straps")
parser.add_argument("--all-straps", action="store_true", help="no sources: the nets are fed over all their M9 pins")
parser.add_argument("--config", help="configuration whose [power] sources are replaced")
parser.add_argument("--out", help="where the changed configuration goes")
arguments = parser.parse_args()
pitch = arguments.pitch
pad = 16.0
core_margin = 2.16

text = open(arguments.def_file).read()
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
    straps[net] = [(int(x0) / units, int(y0) / units, int(y1) / units, int(strap_width) / units)
                   for strap_width, x0, y0, x1, y1
                   in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block)
                   if x0 == x1]

def inside(x, y):
    low = core_margin + pad / 2
    if not (low <= x <= width - low and low <= y <= height - low):
        return False
    return not (x > notch_x - low and y < notch_y + low)

def sites(x_first, y_first):
    for i in range(columns):
        for j in range(rows):
            x, y = x_first + i * pitch, y_first + j * pitch
            if inside(x, y):
                yield x, y, "VDD" if (i + j) % 2 == 0 else "VSS"

# The pad lands on every strap of its net that lies wholly under it.
def under(x, y, net):
    return [strap for strap in straps[net]
            if strap[1] <= y - pad / 2 and y + pad / 2 <= strap[2] and abs(strap[0] - x) <= (pad - strap[3]) / 2]

columns = int((width - 2 * core_margin - pad) // pitch) + 1
rows = int((height - 2 * core_margin - pad) // pitch) + 1
x_first = (width - (columns - 1) * pitch) / 2
y_first = (height - (rows - 1) * pitch) / 2

# Centred on the bounding box, a pad may cover one strap of its net or two. With --align, the array moves
# sideways by the least amount, in 10 nm steps, that puts two straps of its net under every pad.
if arguments.align:
    shifts = sorted((step / 100 for step in range(-1080, 1081)), key=abs)
    fits = [shift for shift in shifts
            if all(len(under(x, y, net)) >= 2 for x, y, net in sites(x_first + shift, y_first))]
    if not fits:
        sys.exit("bumps: no shift puts two straps of its net under every pad")
    x_first += fits[0]

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for x, y, net in sites(x_first, y_first):
    bumps[net] += 1
    straps_under = under(x, y, net)
    if not straps_under:
        sys.exit(f"bumps: no {net} strap under the bump at {x:.2f} {y:.2f}")
    for strap in straps_under:
        for dy in (-6.0, 0.0, 6.0):
            sources[net].append(f'["M9", {strap[0]:.3f}, {y + dy:.2f}]')

lines = []
for net, points in sources.items():
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        lines.append("    " + ", ".join(points[start:start + 4]) + ",")
    lines.append("]")
block = "\n".join(lines) + "\n"

if not arguments.config:
    print(block, end="")
    sys.exit(0)

# Study configuration: the same checks and files, with this array as the sources
base = open(arguments.config).read()
found = re.search(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", base, re.S | re.M)
if not found:
    sys.exit(f"bumps: no [power] sources found in {arguments.config}")
with open(arguments.out, "w") as out:
    if arguments.all_straps:
        out.write(f"# {arguments.config} fed over every M9 strap (flow/bumps.py --all-straps)\n")
        out.write(base[:found.start()] + base[found.end():])
        sys.exit(0)
    out.write(f"# {arguments.config} with bumps on a {pitch} um array (flow/bumps.py --pitch {pitch})\n")
    out.write(base[:found.start()] + block + base[found.end():])
print(f"bumps: pitch {pitch} um, {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, first VDD bump at "
      f"({x_first:.2f}, {y_first:.2f}), {len(sources['VDD'])} and {len(sources['VSS'])} feed points")
