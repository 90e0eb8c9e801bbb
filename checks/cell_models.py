#!/usr/bin/env python3
"""Writes the cell models for netlist simulation: the platform's RVT models, the same under the SLVT names, and the
empty models of taps and fill. Usage: cell_models.py PLATFORM_VERILOG_DIR OUTPUT"""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1]) / "stdcell"
target = pathlib.Path(sys.argv[2])

# The RVT files hold every master the flow uses. dff.v repeats three flops of the SEQ file, so it stays out.
files = sorted(path for path in source.glob("asap7sc7p5t_*_RVT_*.v"))
files.append(source / "empty.v")
missing = [str(path) for path in files if not path.is_file()]
if len(files) < 6 or missing:
    sys.exit(f"cell_models: model files missing in {source}: {missing or 'RVT set'}")

text = "".join(path.read_text() + "\n" for path in files)
modules = re.findall(r"^module (\w+_ASAP7_75t_R)\b", text, re.M)
if not modules:
    sys.exit("cell_models: no module found")

# SLVT masters share the RVT function, so the models are repeated under their names. The primitives are guarded
# by their own defines and come in once.
slvt = re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text + slvt)
print(f"cell_models: {len(modules)} masters, RVT and SLVT, in {target}")
