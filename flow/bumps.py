"""Prints the [power] sources of the sign-off configuration: the bump array over the M9 straps."""
# Bumps stand on a 43.2 um square grid, VDD and VSS alternating like a checkerboard, each over a pair of M9
# straps (VDD at 6.16 um and every 21.6 um, VSS 2 um west of it), the first column one pitch in from the west edge. Each bump feeds its strap at three points
# under its 16 um pad.
die_height = 184.14
core_margin = 2.16
notch_x, notch_y = 179.388, 82.62
pitch = 43.2
columns = [27.76 + 2 * 21.6 * i for i in range(6)]
span = 3 * pitch
first_row = core_margin + (die_height - 2 * core_margin - span) / 2
rows = [first_row + pitch * j for j in range(4)]

sources = {"VDD": [], "VSS": []}
for i, x in enumerate(columns):
    for j, y in enumerate(rows):
        if x > notch_x - 8 and y < notch_y + core_margin + 8:
            continue
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        strap = x if net == "VDD" else x - 2.0
        for dy in (-6.0, 0.0, 6.0):
            sources[net].append(f'["M9", {strap:.2f}, {y + dy:.2f}]')

for net, points in sources.items():
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("    " + ", ".join(points[start:start + 4]) + ",")
    print("]")
