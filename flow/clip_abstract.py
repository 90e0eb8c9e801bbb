"""Cuts the obstructions of a block's abstract LEF to the die outline of its DEF.

The abstract writer obstructs the whole bounding box, so an L-shaped block would close its notch, and with it
the pins on the notch edges, to the top level's router.
"""
import re
import sys

raw_path, def_path, out_path = sys.argv[1:4]


def die_outline(path):
    with open(path) as reading:
        units = None
        for line in reading:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    sys.exit(f"clip_abstract: no units or outline in {path}")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return units, points
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"clip_abstract: no DIEAREA in {path}")


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outside_cells(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2):
                cells.append((x0, y0, x1, y1))
    return cells


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle0, middle1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, middle0, hx0, middle1))
    if hx1 < x1:
        pieces.append((hx1, middle0, x1, middle1))
    return pieces


def channel(points, box, reach, widen):
    """The strip between a pin shape and the outline edge in front of it, widened to both sides, or None where the
    shape touches the edge."""
    x0, y0, x1, y1 = box
    best = None
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            strip = (x1, y0, ax, y1) if ax >= x1 else (ax, y0, x0, y1)
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            strip = (x0, y1, x1, ay) if ay >= y1 else (x0, ay, x1, y0)
        else:
            continue
        gap = max(strip[2] - strip[0], strip[3] - strip[1]) if strip[0] < strip[2] and strip[1] < strip[3] else 0
        if (ax == bx and x0 <= ax <= x1) or (ay == by and y0 <= ay <= y1):
            return None
        if gap <= reach and inside(points, (strip[0] + strip[2]) / 2, (strip[1] + strip[3]) / 2):
            best = strip if best is None or gap < max(best[2] - best[0], best[3] - best[1]) else best
    if best is None:
        return None
    if best[0] == x0 and best[2] == x1:
        return (x0 - widen, best[1], x1 + widen, best[3])
    return (best[0], y0 - widen, best[2], y1 + widen)


units, outline = die_outline(def_path)
holes = outside_cells(outline)


def dbu(text):
    return round(float(text) * units)


def microns(value):
    return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")


# Pins that stand inside the outline get a strip of their own layer cut free up to the edge, so that the top's
# router can reach them. The notch edges are off the M4 and M5 tracks, which puts their pins 48 nm inside. Each
# strip is a pitch of those layers wider than the pin on both sides, for the spacing of the top's wire.
rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
reach = units
widen = round(0.048 * units)
with open(raw_path) as reading:
    lines = reading.readlines()

openings = {}
section = pin = layer = ""
use = ""
for line in lines:
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        section, pin, use = "PIN", words[1], ""
    elif words[:1] == ["USE"] and section == "PIN":
        use = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words == ["END", pin]:
        section = ""
    elif words[:1] == ["RECT"] and section == "PIN" and use == "SIGNAL":
        box = tuple(dbu(value) for value in words[1:5])
        strip = channel(outline, box, reach, widen)
        if strip:
            openings.setdefault(layer, []).append(strip)

section = pin = ""
cut = removed = 0
output = []
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        section, pin = "PIN", words[1]
    elif words[:1] == ["OBS"]:
        section = "OBS"
    elif words == ["END", pin] or (section == "OBS" and words == ["END"]):
        section = ""
    if words[:1] == ["LAYER"]:
        layer = words[1].rstrip(";")
    if section and words[:1] == ["POLYGON"]:
        sys.exit(f"clip_abstract: polygons are not handled: {line.strip()}")
    match = rect.match(line) if section else None
    if not match:
        output.append(line)
        continue
    box = tuple(dbu(value) for value in match.groups()[1:])
    pieces = [box]
    for hole in holes + (openings.get(layer, []) if section == "OBS" else []):
        pieces = [piece for part in pieces for piece in subtract(part, hole)]
    if section == "PIN":
        if pieces != [box]:
            sys.exit(f"clip_abstract: a shape of pin {pin} lies outside the outline: {line.strip()}")
        output.append(line)
        continue
    if pieces != [box]:
        cut += 1
        removed += not pieces
    output += [f"{match.group(1)}RECT  {' '.join(microns(value) for value in piece)} ;\n" for piece in pieces]

with open(out_path, "w") as writing:
    writing.writelines(output)
print(f"clip_abstract: {len(outline)}-sided outline, {len(holes)} cells outside it; "
      f"{sum(len(strips) for strips in openings.values())} pins inside it opened to the edge; "
      f"{cut} obstructions cut, {removed} of them dropped")
