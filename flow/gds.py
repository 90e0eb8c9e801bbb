"""Merges the routed DEF with the cell layouts into one GDS, cells kept as instances."""
import os
import re
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, gds_path = sys.argv[1], sys.argv[2]

# Macros that the kit ships without a layout stay empty cells, black boxes for the checks.
may_be_empty = re.compile(r"^(fakeram|fakeregfile)_")

tech = kdb.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x128.lef",
)]
# The DEF gives empty cells named after their masters, and the cell layouts then fill them by name.
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = kdb.Layout()
layout.read(def_path, options)
top = layout.top_cell()
for name in ("R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))

# Every placed master needs its layout, but for the black boxes.
used = {layout.cell(index).name for index in top.called_cells()}
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not may_be_empty.match(name):
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    # Cells of the libraries that the design doesn't place are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

layout.write(gds_path)
print(f"gds: {gds_path}, top {top.name}, {len(used)} masters, "
      f"{sum(1 for name in used if may_be_empty.match(name))} black boxes")
