"""Lists every cell of the given Liberty files but the spare cells' masters of flow/settings.tcl, one a line, so
that synthesis maps the ECO's logic onto the spare cells' functions alone."""
import gzip
import re
import sys

settings = open("flow/settings.tcl").read()
mix = re.search(r"set spare_mix \{(.*?)\}", settings, re.S)
if not mix:
    sys.exit("barred_cells: no spare_mix in flow/settings.tcl")
spares = set(re.findall(r"(\w+_ASAP7_75t_\w+)\s+\d+", mix.group(1)))
if not spares:
    sys.exit("barred_cells: spare_mix names no cell")
cells = set()
for path in sys.argv[1:]:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    cells.update(re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
missing = spares - cells
if missing:
    sys.exit(f"barred_cells: {sorted(missing)} are not in the libraries")
for cell in sorted(cells - spares):
    print(cell)
