"""Bad input for the B0 frozen-floorplan check: a copy of a DEF with one macro moved by 1.08 um, another
turned, the first M5 supply strap shifted by one M5 pitch and the first spare cell moved by two sites."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
placed = re.compile(r"^(\s*- \S+ (fakeram_256x128|fakeregfile_128x64) .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)")
strap = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M5 \d+ \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)")
spare = re.compile(r"^(\s*- spare_\S+ \S+ \+ FIXED \( )(-?\d+)")
flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
moved = turned = shifted = spares = 0
section = ""
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = ""
        match = placed.match(line) if section == "COMPONENTS" else None
        if match and not moved:
            line = f"{match.group(1)}{int(match.group(3)) + 1080} {match.group(4)}{match.group(5)}{match.group(6)}" + line[match.end():]
            moved += 1
        elif match and not turned:
            line = f"{match.group(1)}{match.group(3)} {match.group(4)}{match.group(5)}{flip[match.group(6)]}" + line[match.end():]
            turned += 1
        match = spare.match(line) if section == "COMPONENTS" and not spares else None
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 108}" + line[match.end():]
            spares += 1
        match = strap.match(line) if section == "SPECIALNETS" else None
        if match and not shifted:
            x = int(match.group(2)) + 48
            line = f"{match.group(1)}{x}{match.group(3)}{x}" + line[match.end():]
            shifted += 1
        writing.write(line)
if (moved, turned, shifted, spares) != (1, 1, 1, 1):
    sys.exit(f"b0_frozen_moved: changed {moved} macro places, {turned} orientations, {shifted} straps, {spares} spares; "
             "expected one each")
print(f"b0_frozen_moved: {target} written with one macro moved, one turned, one M5 strap shifted and one spare moved")
