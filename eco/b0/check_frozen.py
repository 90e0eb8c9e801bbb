"""Holds a DEF to its base's (B0 to A0, a stepping to its base): macro placement, spare cells, rows and power grid
must be equal.

Prints one line per check and exits 1 if any fails or a DEF lacks a section."""
import argparse
import json
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="A0's DEF")
parser.add_argument("--candidate", required=True, help="B0's DEF")
parser.add_argument("--design", required=True, help="design description, for the macro masters")
parser.add_argument("--base", default="A0", help="the reference's name in the report")
args = parser.parse_args()
macro_masters = set(json.load(open(args.design))["macros"])
if not macro_masters:
    sys.exit("frozen: the design description lists no macros")


# DEF reading
def statements(lines):
    """Statements of a section, each as its tokens up to the closing semicolon."""
    tokens = []
    for line in lines:
        words = line.split()
        while ";" in words:
            at = words.index(";")
            tokens.extend(words[:at])
            yield tokens
            tokens = []
            words = words[at + 1:]
        tokens.extend(words)
    if tokens:
        raise ValueError(f"unterminated statement {' '.join(tokens[:6])}")


def read_def(path):
    sections = {}
    header = {"ROW": []}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    sections[current] = list(statements(body))
                    current = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and len(words) >= 2 and words[1].isdigit():
                current = words[0]
            elif words[0] == "ROW":
                header["ROW"].append(" ".join(words))
            elif words[0] in ("UNITS", "DIEAREA"):
                header[words[0]] = " ".join(words)
    if current:
        raise ValueError(f"{path}: section {current} has no END")
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    for name in ("UNITS", "DIEAREA"):
        if name not in header:
            raise ValueError(f"{path}: no {name}")
    if not header["ROW"]:
        raise ValueError(f"{path}: no rows")
    return header, sections


def macros(sections):
    """Macro instances: name to (master, status, x, y, orientation)."""
    found = {}
    for tokens in sections["COMPONENTS"]:
        name, master = tokens[1], tokens[2]
        if master not in macro_masters:
            continue
        text = " ".join(tokens)
        placed = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        found[name] = (master,) + (placed.groups() if placed else ("UNPLACED",))
    return found


def spares(sections):
    """Spare cells: name to (master, status, x, y, orientation)."""
    found = {}
    for tokens in sections["COMPONENTS"]:
        name, master = tokens[1], tokens[2]
        if not name.startswith("spare_"):
            continue
        placed = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(tokens))
        found[name] = (master,) + (placed.groups() if placed else ("UNPLACED",))
    return found


ELEMENT_ATTRIBUTES = {"SHAPE", "MASK", "STYLE"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


def grid(sections):
    """Supply nets: their wire elements as a multiset, the definitions of the vias they use, and their pins."""
    defined_vias = {tokens[1]: " ".join(tokens[2:]) for tokens in sections["VIAS"]}
    elements = Counter()
    supply_nets = set()
    for tokens in sections["SPECIALNETS"]:
        net = tokens[1]
        if "USE" not in tokens or tokens[tokens.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        supply_nets.add(net)

        # An element runs from '+ ROUTED' or 'NEW' to the next 'NEW' or net attribute.
        current = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following not in ELEMENT_ATTRIBUTES:
                if current:
                    elements[tuple(current)] += 1
                current = [net] if following in ROUTE_KEYWORDS else None
                index += 2
                continue
            if token == "NEW" and current is not None:
                elements[tuple(current)] += 1
                current = [net]
                index += 1
                continue
            if current is not None:
                current.append(token)
            index += 1
        if current:
            elements[tuple(current)] += 1
    used = {token for element in elements for token in element if token in defined_vias}
    vias = {name: defined_vias[name] for name in used}
    pins = Counter()
    for tokens in sections["PINS"]:
        if "NET" in tokens and tokens[tokens.index("NET") + 1] in supply_nets:
            pins[" ".join(tokens)] += 1
    return supply_nets, elements, vias, pins


results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"frozen {name:<12} {'pass' if ok else 'FAIL'}  {detail}")


try:
    reference_header, reference = read_def(args.reference)
    candidate_header, candidate = read_def(args.candidate)
except (OSError, ValueError) as error:
    print(f"frozen: {error}")
    print("frozen summary: could not run")
    sys.exit(1)

check("units", reference_header["UNITS"] == candidate_header["UNITS"] and reference_header["DIEAREA"] == candidate_header["DIEAREA"],
      f"{candidate_header['UNITS']}, {candidate_header['DIEAREA']}")

# Macros: names, masters, status, location and orientation
reference_macros = macros(reference)
candidate_macros = macros(candidate)
differ = sorted(name for name in reference_macros.keys() | candidate_macros.keys()
                if reference_macros.get(name) != candidate_macros.get(name))
detail = [f"{name} {reference_macros.get(name)} -> {candidate_macros.get(name)}" for name in differ[:3]]
check("macros", bool(reference_macros) and not differ, f"{len(reference_macros)} macros in {args.base}, {len(differ)} differ {detail}")

# Spare cells: the same cells at the same sites
reference_spares = spares(reference)
candidate_spares = spares(candidate)
differ = sorted(name for name in reference_spares.keys() | candidate_spares.keys()
                if reference_spares.get(name) != candidate_spares.get(name))
detail = [f"{name} {reference_spares.get(name)} -> {candidate_spares.get(name)}" for name in differ[:3]]
check("spares", bool(reference_spares) and not differ, f"{len(reference_spares)} spare cells in {args.base}, {len(differ)} differ {detail}")

# Rows, which carry the macros' halos
reference_rows = Counter(reference_header["ROW"])
candidate_rows = Counter(candidate_header["ROW"])
missing = reference_rows - candidate_rows
extra = candidate_rows - reference_rows
check("rows", not missing and not extra,
      f"{sum(reference_rows.values())} rows in {args.base}, {sum(missing.values())} missing, {sum(extra.values())} extra {list(missing)[:1]}{list(extra)[:1]}")

# Power grid: supply nets' wires and vias, the vias' definitions and the supply pins
reference_nets, reference_elements, reference_vias, reference_pins = grid(reference)
candidate_nets, candidate_elements, candidate_vias, candidate_pins = grid(candidate)
missing = reference_elements - candidate_elements
extra = candidate_elements - reference_elements
via_differ = sorted(name for name in reference_vias.keys() | candidate_vias.keys() if reference_vias.get(name) != candidate_vias.get(name))
pins_differ = sum(((reference_pins - candidate_pins) + (candidate_pins - reference_pins)).values())
example = [" ".join(item) for item in list(missing)[:1] + list(extra)[:1]]
ok = (reference_nets == candidate_nets and reference_elements and not missing and not extra and not via_differ and not pins_differ)
check("power_grid", ok,
      f"nets {sorted(candidate_nets)}, {sum(reference_elements.values())} wires in {args.base}, {sum(missing.values())} missing, "
      f"{sum(extra.values())} extra, {len(via_differ)} via definitions and {pins_differ} supply pins differ {example}")

failed = results.count(False)
print(f"frozen summary: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
