"""Checks a block's views against its routed DEF: abstract, netlist, parasitics, constraints and timing models."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--models", nargs="+", required=True, help="MODE_CORNER, such as func_ss")
arguments = parser.parse_args()

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"views {name:<22} {'PASS' if passed else 'FAIL'}  {detail}")


class Unparsed(Exception):
    pass


# Routed DEF: outline and pins
def read_def(path):
    units, outline, pins = None, None, {}
    section, current = "", None
    with open(path) as reading:
        for line in reading:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "PINS":
                section = "PINS"
            elif words[:2] == ["END", "PINS"]:
                break
            elif section == "PINS" and words[0] == "-":
                current = {"direction": None, "shapes": [], "origin": None, "orient": None}
                pins[words[1]] = current
                if "DIRECTION" in words:
                    current["direction"] = words[words.index("DIRECTION") + 1]
            elif section == "PINS" and current is not None:
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                    if len(numbers) != 4:
                        raise Unparsed(line.strip())
                    current["shapes"].append([layer, numbers])
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if placed:
                    current["origin"] = (int(placed.group(1)), int(placed.group(2)))
                    current["orient"] = placed.group(3)
                if words[0] == "+" and words[1] == "DIRECTION":
                    current["direction"] = words[2]
    if units is None or not outline or not pins:
        raise Unparsed(f"no units, outline or pins in {path}")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    placed = {}
    for name, pin in pins.items():
        if pin["origin"] is None or pin["orient"] not in turns:
            raise Unparsed(f"pin {name} has no placement")
        a, b, c, d = turns[pin["orient"]]
        ox, oy = pin["origin"]
        shapes = set()
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            xs = [ox + a * x + b * y for x, y in ((x0, y0), (x1, y1))]
            ys = [oy + c * x + d * y for x, y in ((x0, y0), (x1, y1))]
            shapes.add((layer, min(xs), min(ys), max(xs), max(ys)))
        placed[name] = {"direction": pin["direction"], "shapes": shapes}
    return units, outline, placed


# Abstract LEF: size, pins and obstructions
def read_lef(path, units, top):
    size, pins, obstructions, macro = None, {}, [], None
    section, pin, layer = "", None, None
    with open(path) as reading:
        for line in reading:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                section, pin = "PIN", words[1]
                pins[pin] = {"direction": None, "shapes": set()}
            elif words[0] == "OBS":
                section = "OBS"
            elif words == ["END", str(pin)] or (section == "OBS" and words == ["END"]):
                section = ""
            elif words[0] == "DIRECTION" and section == "PIN":
                pins[pin]["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                if len(box) != 4 or section not in ("PIN", "OBS"):
                    raise Unparsed(line.strip())
                if section == "PIN":
                    pins[pin]["shapes"].add((layer, *box))
                else:
                    obstructions.append((layer, *box))
            elif words[0] == "POLYGON":
                raise Unparsed(line.strip())
    if macro != top or size is None:
        raise Unparsed(f"no macro {top} with a size in {path}")
    return size, pins, obstructions


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outside_cells(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
            if not inside(points, (x0 + x1) / 2, (y0 + y1) / 2)]


def edge_of(points, box, reach):
    """(side, edge coordinate, gap, approach) of the outline edge in front of a pin shape, or None. The side is the
    one the block faces there; the approach is the strip between shape and edge, empty where they touch."""
    x0, y0, x1, y1 = box
    found = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            strip = (min(x1, ax), y0, max(x1, ax), y1) if ax >= x0 else (ax, y0, x0, y1)
            gap = strip[2] - strip[0] if not x0 <= ax <= x1 else 0
            outward = 1 if not inside(points, ax + 1, (y0 + y1) / 2) else -1
            side = "east" if outward > 0 else "west"
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            strip = (x0, min(y1, ay), x1, max(y1, ay)) if ay >= y0 else (x0, ay, x1, y0)
            gap = strip[3] - strip[1] if not y0 <= ay <= y1 else 0
            outward = 1 if not inside(points, (x0 + x1) / 2, ay + 1) else -1
            side = "north" if outward > 0 else "south"
        else:
            continue
        if gap <= reach and (gap == 0 or inside(points, (strip[0] + strip[2]) / 2, (strip[1] + strip[3]) / 2)):
            found.append((gap, side, ax if ax == bx else ay, strip if gap else None))
    if not found:
        return None
    gap, side, position, strip = min(found)
    return side, position, gap, strip


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_vias(tech_lef, def_path, units):
    """{via: [(layer, box)]} in DEF units, from the technology LEF and the DEF's own VIAS."""
    vias, name, layer = {}, None, None
    with open(tech_lef) as reading:
        for line in reading:
            words = line.replace(";", " ").split()
            if words[:1] == ["VIA"]:
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"]:
                vias[name].append((layer, *(round(float(value) * units) for value in words[1:5])))
            elif name and words == ["END", name]:
                name = None
    with open(def_path) as reading:
        for line in reading:
            if line.startswith("VIAS"):
                break
        for line in reading:
            if line.startswith("END VIAS"):
                break
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if words[:1] != ["-"]:
                raise Unparsed(f"DEF via {line.strip()}")
            shapes = []
            fields = " ".join(words[2:]).split("+")
            if "VIARULE" in line:
                keys = {field.split()[0]: field.split()[1:] for field in fields if field.strip()}
                bottom, _, top = keys["LAYERS"]
                cut_x, cut_y = (int(value) for value in keys["CUTSIZE"])
                space_x, space_y = (int(value) for value in keys["CUTSPACING"])
                rows, columns = (int(value) for value in keys["ROWCOL"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in keys["ENCLOSURE"])
                if "ORIGIN" in keys or "OFFSET" in keys:
                    raise Unparsed(f"DEF via with an origin or offset: {line.strip()}")
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                shapes = [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                          (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
            else:
                for field in fields:
                    parts = field.split()
                    if parts[:1] == ["RECT"] and len(parts) == 6:
                        shapes.append((parts[1], *(int(value) for value in parts[2:6])))
                    elif parts:
                        raise Unparsed(f"DEF via {line.strip()}")
            vias[words[1]] = shapes
    return vias


def foreign_metal(path, vias, approaches):
    """Names of nets with routing in an approach on its layer: {pin: {nets}}."""
    layers = {layer for layer, _, _ in approaches}
    section, net, layer, last, width, routed = "", "", "", None, 0, False
    found = {}
    with open(path) as reading:
        for line in reading:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = ""
                continue
            if not section:
                continue
            if words[0] == "-":
                net, routed = words[1], False
            starts = [at for at, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
            if starts:
                routed = True
                at = starts[-1] + 2
                layer, last, width = words[at - 1], None, 24
                if section == "SPECIALNETS" and at < len(words) and words[at].isdigit():
                    width = int(words[at])
            elif words[0] == "(" and routed:
                at = 0
            else:
                continue
            boxes = []
            while at < len(words):
                word = words[at]
                if word == "(":
                    close = words.index(")", at)
                    x, y = words[at + 1], words[at + 2]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None and point != last:
                        half = width // 2
                        boxes.append((layer, min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                      max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    last = point
                    at = close + 1
                    continue
                if word == "RECT" and last is not None:
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[at + 2:at + 6])
                    boxes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    at += 7
                    continue
                if word in vias and last is not None:
                    boxes += [(via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                              for via_layer, x0, y0, x1, y1 in vias[word]]
                elif word.upper().startswith("VIA") or word.startswith("via"):
                    raise Unparsed(f"via {word} of net {net} is not defined")
                at += 1
            for box_layer, *box in boxes:
                if box_layer not in layers:
                    continue
                for approach_layer, approach, pin in approaches:
                    if approach_layer == box_layer and net != pin and overlaps(box, approach):
                        found.setdefault(pin, set()).add(net)
    return found


# Liberty: a small reader of groups and attributes
token = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position, tokens = 0, []
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unparsed(f"Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append(("mark", match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    return tokens


def liberty_group(tokens, at, outermost=False):
    """Statements up to the closing brace, or the end of the file: (attributes, groups, next position)."""
    attributes, groups = {}, []
    while at < len(tokens):
        kind, value = tokens[at]
        if kind == "mark" and value == "}":
            return attributes, groups, at + 1
        if kind == "mark" and value == ";":
            at += 1
            continue
        if kind != "word":
            raise Unparsed(f"Liberty statement starts with {value!r}")
        name = value
        kind, mark = tokens[at + 1]
        if mark == ":":
            words, at = [], at + 2
            while tokens[at] != ("mark", ";") and tokens[at][1] != "}" and tokens[at][0] != "mark":
                words.append(tokens[at][1])
                at += 1
            if not words:
                raise Unparsed(f"Liberty attribute {name} has no value")
            attributes[name] = " ".join(words)
            continue
        if mark != "(":
            raise Unparsed(f"Liberty statement {name} is followed by {mark!r}")
        arguments, at = [], at + 2
        while tokens[at] != ("mark", ")"):
            if tokens[at][0] != "mark":
                arguments.append(tokens[at][1])
            at += 1
        at += 1
        if at < len(tokens) and tokens[at] == ("mark", "{"):
            inner, subgroups, at = liberty_group(tokens, at + 1)
            groups.append({"type": name, "name": arguments[0] if arguments else "", "attributes": inner, "groups": subgroups})
        else:
            attributes.setdefault(name, []).append(arguments)
    if outermost:
        return attributes, groups, at
    raise Unparsed("Liberty group is not closed")


def read_liberty(path, top):
    with open(path) as reading:
        tokens = liberty_tokens(reading.read())
    if len(tokens) < 4 or tokens[0] != ("word", "library"):
        raise Unparsed(f"{path} does not start with a library")
    _, groups, at = liberty_group(tokens, 0, outermost=True)
    if at != len(tokens) or len(groups) != 1:
        raise Unparsed(f"{path} has text after its library")
    library = groups[0]
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise Unparsed(f"{path} has no cell {top}")
    pins = {}

    def collect(group, direction):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child, child["attributes"].get("direction", direction))
            elif child["type"] == "pin":
                arcs = []
                for timing in child["groups"]:
                    if timing["type"] != "timing":
                        continue
                    tables = {table["type"]: table_values(table) for table in timing["groups"]}
                    arcs.append({"related": timing["attributes"].get("related_pin", ""),
                                 "type": timing["attributes"].get("timing_type", "combinational"),
                                 "tables": tables})
                pins[child["name"]] = {"direction": child["attributes"].get("direction", direction), "arcs": arcs}

    collect(cells[0], None)
    return library["attributes"], pins


def table_values(table):
    rows = table["attributes"].get("values", [[]])[0]
    try:
        return [[float(value) for value in row.split(",")] for row in rows]
    except ValueError:
        raise Unparsed(f"table {table['type']} has values that are no numbers")


# SDC as the timer wrote it: port delays, case analysis and port exceptions
def read_sdc(path):
    with open(path) as reading:
        text = reading.read().replace("\\\n", " ")
    delays, constants, false_paths, clocks = {}, set(), set(), {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            if not name or len(ports) != 1:
                raise Unparsed(line)
            clocks[name.group(1)] = ports[0]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            if not clock or len(ports) != 1:
                raise Unparsed(line)
            delays.setdefault(ports[0], set()).add(clock.group(1))
        elif words[0] == "set_case_analysis":
            constants.update(ports)
        elif words[0] == "set_false_path" and ports:
            checks = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            for side in checks:
                for port in ports:
                    false_paths.add((side, port))
    return clocks, delays, constants, false_paths


# Netlist: ports of the top and the input bits that some cell reads
def read_netlist(path, top):
    with open(path) as reading:
        text = reading.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unparsed(f"no module {top} in {path}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    used = set()
    for expression in re.findall(r"\.\S+?\(\s*([^()]*?)\s*\)", body):
        used.add(expression.replace(" ", ""))
    for expression in re.findall(r"^\s*assign\s+\S+\s*=\s*([^;]+);", body, re.M):
        used.update(re.findall(r"[\w\[\]]+", expression))
    return ports, used


def check(name, function):
    try:
        function()
    except Unparsed as error:
        report(name, False, f"unparsed: {error}")
    except Exception as error:
        report(name, False, f"{type(error).__name__}: {error}")


views, top = arguments.views, arguments.top
modes = sorted({model.split("_")[0] for model in arguments.models})
files = {"lef": f"{views}/{top}.lef", "netlist": f"{views}/{top}.v", "spef": f"{views}/{top}.spef"}
files.update({f"sdc {mode}": f"{views}/{top}_{mode}.sdc" for mode in modes})
files.update({f"lib {model}": f"{views}/{top}_{model}.lib" for model in arguments.models})
state = {}


def check_files():
    missing = [path for path in list(files.values()) + [arguments.def_path]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report("files", not missing, f"missing or empty: {' '.join(missing)}" if missing else f"{len(files)} views and the DEF")


def check_layout():
    units, outline, ports = read_def(arguments.def_path)
    state.update(units=units, outline=outline, ports=ports)
    size, pins, obstructions = read_lef(files["lef"], units, top)
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    report("lef_size", size == box and min(xs) == 0 and min(ys) == 0,
           f"LEF {size[0] / units} x {size[1] / units} um, DEF outline {box[0] / units} x {box[1] / units} um")

    holes = outside_cells(outline)
    intruding = [shape for shape in obstructions
                 if any(shape[1] < x1 and x0 < shape[3] and shape[2] < y1 and y0 < shape[4] for x0, y0, x1, y1 in holes)]
    report("lef_outline", not intruding,
           f"{len(obstructions)} obstructions, {len(intruding)} reach outside the {len(outline)}-sided outline"
           + (f", first {intruding[0]}" if intruding else ""))

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    moved = sorted(name for name in set(ports) & set(pins) if ports[name]["shapes"] != pins[name]["shapes"])
    turned = sorted(name for name in set(ports) & set(pins) if ports[name]["direction"] != pins[name]["direction"])
    faults = [f"{label} {' '.join(names[:4])}" for label, names in
              (("missing", missing), ("extra", extra), ("moved", moved), ("direction", turned)) if names]
    report("lef_pins", not faults, "; ".join(faults) if faults else f"{len(pins)} pins equal the DEF's in layer, shape and direction")

    sides, off, approaches = {}, [], []
    widen = round(0.048 * units)
    for name, port in ports.items():
        if port["direction"] == "INOUT" or name not in pins:
            continue
        def_sides = {edge_of(outline, shape[1:], units) for shape in port["shapes"]}
        lef_sides = {edge_of(outline, shape[1:], units) for shape in pins[name]["shapes"]}
        if None in def_sides or len(def_sides) != 1 or def_sides != lef_sides:
            off.append(name)
            continue
        side, position, gap, strip = def_sides.pop()
        label = side if position in (min(xs), max(xs), min(ys), max(ys)) else f"notch {side}"
        if gap:
            label += f" {gap} nm inside"
            layer = next(iter(port["shapes"]))[0]
            if strip[0] == next(iter(port["shapes"]))[1] and strip[2] == next(iter(port["shapes"]))[3]:
                strip = (strip[0] - widen, strip[1], strip[2] + widen, strip[3])
            else:
                strip = (strip[0], strip[1] - widen, strip[2], strip[3] + widen)
            approaches.append((layer, strip, name))
        sides[label] = sides.get(label, 0) + 1
    report("lef_sides", not off, (f"off the edge or on another side: {' '.join(off[:6])}; " if off else "")
           + ", ".join(f"{label} {count}" for label, count in sorted(sides.items())))

    # Pins inside the outline need a free approach, in the abstract and in the layout, a pitch wider than the pin.
    blocked = sorted(name for layer, strip, name in approaches
                     if any(shape[0] == layer and overlaps(shape[1:], strip) for shape in obstructions))
    vias = read_vias(arguments.tech_lef, arguments.def_path, units)
    crowded = foreign_metal(arguments.def_path, vias, approaches) if approaches else {}
    faults = ([f"obstructed in the abstract: {' '.join(blocked[:4])}"] if blocked else []) + \
             [f"{pin} meets {' '.join(sorted(nets)[:2])}" for pin, nets in sorted(crowded.items())[:4]]
    report("lef_access", not faults, "; ".join(faults) if faults
           else f"{len(approaches)} pins inside the outline, each with a free approach in the abstract and in the DEF")


def check_netlist():
    ports = state["ports"]
    declared, used = read_netlist(files["netlist"], top)
    signals = {name: port["direction"].lower() for name, port in ports.items() if port["direction"] != "INOUT"}
    faults = sorted(set(signals) ^ set(declared)) + sorted(name for name in set(signals) & set(declared)
                                                           if signals[name] != declared[name])
    unread = sorted(name for name, direction in declared.items() if direction == "input" and name not in used)
    state.update(declared=declared, unread=set(unread))
    report("netlist", not faults, f"ports differ: {' '.join(faults[:6])}" if faults
           else f"{len(declared)} ports as in the DEF; unread inputs: {' '.join(unread) or 'none'}")


def check_spef():
    with open(files["spef"]) as reading:
        head = [next(reading, "") for _ in range(40)]
    design = [line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")]
    report("spef", design == [top], f"*DESIGN {design[0] if design else 'missing'}")


def check_models():
    declared, unread = state["declared"], state["unread"]
    constraints = {}
    for mode in modes:
        constraints[mode] = read_sdc(files[f"sdc {mode}"])
        clocks, delays, constants, _ = constraints[mode]
        unknown = sorted(port for port in list(delays) + list(constants) + list(clocks.values()) if port not in declared)
        report(f"sdc {mode}", bool(clocks) and not unknown,
               f"ports unknown to the netlist: {' '.join(unknown[:6])}" if unknown or not clocks
               else f"clocks {', '.join(f'{name} at {port}' for name, port in clocks.items())}; {len(delays)} ports with delays")
    models = {}
    for model in arguments.models:
        mode, corner = model.split("_", 1)
        header, pins = read_liberty(files[f"lib {model}"], top)
        models[model] = (header, pins)
        clocks, delays, constants, false_paths = constraints[mode]
        faults, setup, hold, outputs = [], 0, 0, 0
        missing = sorted(set(declared) - set(pins)) + sorted(set(pins) - set(declared))
        if missing:
            faults.append(f"pins differ: {' '.join(missing[:6])}")
        for port, wanted in sorted(delays.items()):
            if port in constants or port in unread or port not in pins:
                continue
            found = {(arc["related"], arc["type"]) for arc in pins[port]["arcs"]}
            for clock in wanted:
                clock_pin = clocks.get(clock)
                if declared[port] == "input":
                    for side in ("setup", "hold"):
                        if (side, port) in false_paths:
                            continue
                        if (clock_pin, f"{side}_rising") in found:
                            setup += side == "setup"
                            hold += side == "hold"
                        else:
                            faults.append(f"{port} has no {side} arc on {clock}")
                elif {("setup", port), ("hold", port)} <= false_paths:
                    continue
                elif (clock_pin, "rising_edge") in found:
                    outputs += 1
                else:
                    faults.append(f"{port} has no clock-to-output arc on {clock}")
        report(f"lib {model}", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
               if faults else f"{len(pins)} pins; {setup} setup, {hold} hold and {outputs} clock-to-output arcs")
    state.update(models=models, constraints=constraints)


def clock_to_output(pins, clocks, delays, declared):
    """{port: (early, late)} at the tables' first point, the least clock slew and load."""
    found = {}
    for port, wanted in delays.items():
        if declared.get(port) != "output" or port not in pins:
            continue
        values = [table[0][0] for arc in pins[port]["arcs"]
                  if arc["type"] == "rising_edge" and arc["related"] in {clocks.get(clock) for clock in wanted}
                  for name, table in arc["tables"].items() if name in ("cell_rise", "cell_fall") and table and table[0]]
        if values:
            found[port] = (min(values), max(values))
    return found


def minimum_periods(pins, clocks):
    """{clock: ps} from the minimum_period checks on the clock pins."""
    found = {}
    for clock, port in clocks.items():
        values = [value for arc in pins.get(port, {"arcs": []})["arcs"] if arc["type"] == "minimum_period"
                  for table in arc["tables"].values() for row in table for value in row]
        if values:
            found[clock] = max(values)
    return found


def check_corners():
    models, constraints, declared = state["models"], state["constraints"], state["declared"]
    order = ["ff", "tt", "ss"]
    for mode in modes:
        present = [corner for corner in order if f"{mode}_{corner}" in models]
        if "ss" not in present or "ff" not in present:
            report(f"corners {mode}", False, f"needs the ss and ff models, has {' '.join(present)}")
            continue
        clocks, delays, _, _ = constraints[mode]
        times = {corner: clock_to_output(models[f"{mode}_{corner}"][1], clocks, delays, declared) for corner in present}
        faults = []
        for faster, slower in zip(present, present[1:]):
            for port in sorted(times[slower]):
                if port not in times[faster]:
                    faults.append(f"{port} lacks its {faster} arc")
                    continue
                for index, label in ((0, "early"), (1, "late")):
                    if not times[faster][port][index] < times[slower][port][index]:
                        faults.append(f"{port} {label} {faster} {times[faster][port][index]:.1f} ps not under {slower} "
                                      f"{times[slower][port][index]:.1f} ps")
        periods = {corner: minimum_periods(models[f"{mode}_{corner}"][1], clocks) for corner in present}
        for faster, slower in zip(present, present[1:]):
            for clock, period in periods[slower].items():
                if not periods[faster].get(clock, period) < period:
                    faults.append(f"{clock} minimum period {faster} {periods[faster].get(clock, float('nan')):.1f} ps "
                                  f"not under {slower} {period:.1f} ps")
        voltages = [float(models[f"{mode}_{corner}"][0].get("nom_voltage", "nan")) for corner in present]
        if not all(high > low for high, low in zip(voltages, voltages[1:])):
            faults.append(f"supply voltages {voltages} do not fall from ff to ss")
        summary = ", ".join(f"{corner} {min(value[0] for value in times[corner].values()):.1f} to "
                            f"{max(value[1] for value in times[corner].values()):.1f} ps"
                            for corner in present if times[corner])
        report(f"corners {mode}", not faults and all(times.values()),
               ("; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "") + "; ")
               * bool(faults) + f"clock-to-output {summary}; minimum period "
               + ", ".join(f"{corner} {' '.join(f'{clock} {value:.0f}' for clock, value in sorted(periods[corner].items()))} ps"
                           for corner in present))


def check_sessions():
    faults, dropped = [], {}
    for model in arguments.models:
        mode, corner = model.split("_", 1)
        with open(f"{views}/work/model_{model}.log") as reading:
            lines = [line.strip() for line in reading if line.startswith("views: ")]
        loaded = [line.split(":", 2)[2].split() for line in lines if line.startswith("views: corners in this session:")]
        timed = [line for line in lines if line.startswith(f"views: {mode} {corner} setup WNS ")]
        left_out = [re.match(r"views: (\d+) set_driving_cell lines left out of constraints/(\w+)\.sdc$", line)
                    for line in lines if "set_driving_cell" in line]
        if loaded != [[corner]]:
            faults.append(f"{model} loaded {' and '.join(' '.join(names) for names in loaded) or 'no corner line'}")
        if len(timed) != 1:
            faults.append(f"{model} has {len(timed)} timing lines of its own mode and corner")
        if len(left_out) != 1 or not left_out[0] or left_out[0].group(2) != mode:
            faults.append(f"{model} does not say that its SDC lost set_driving_cell")
        else:
            dropped[mode] = int(left_out[0].group(1))
    for mode in modes:
        with open(f"{views}/work/{mode}_no_driver.sdc") as reading:
            drivers = [line for line in reading if re.match(r"\s*set_driving_cell\b", line)]
        if drivers:
            faults.append(f"{mode}_no_driver.sdc still sets a driving cell: {drivers[0].strip()}")
    report("sessions", not faults, "; ".join(faults[:4]) if faults else
           f"{len(arguments.models)} models, each in a session with its own corner alone; set_driving_cell lines "
           "left out of the models' SDC: " + ", ".join(f"{mode} {count}" for mode, count in sorted(dropped.items())))


check("files", check_files)
check("sessions", check_sessions)
check("layout", check_layout)
if "ports" in state:
    check("netlist", check_netlist)
check("spef", check_spef)
if "declared" in state:
    check("models", check_models)
if "models" in state:
    check("corners", check_corners)
else:
    report("corners", False, "no models read")

passed = bool(results) and all(results)
print(f"views {'PASS' if passed else 'FAIL'}: {results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if passed else 1)
