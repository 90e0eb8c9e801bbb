"""Copies A0's sources for B0 and holds B0's design description to the same file lists."""
import json
import shutil
import sys
from pathlib import Path

a0_path, b0_path, copy_root = sys.argv[1], sys.argv[2], Path(sys.argv[3])
a0 = json.load(open(a0_path))
b0 = json.load(open(b0_path))
prefix = copy_root.as_posix() + "/"


def listed(design):
    bench = design["bench"]
    return {
        "files": design["files"],
        "bench files": bench["files"],
        "model": [design["model"]],
        "include folders": design["inc"] + bench["inc"],
        "bench data": bench["data"],
    }


# B0 names the same files as A0, each in the copy
problems = []
a0_lists = listed(a0)
for key, b0_files in listed(b0).items():
    wanted = [prefix + name for name in a0_lists[key]]
    if b0_files != wanted:
        problems.append(f"{key}: {b0_path} has {b0_files[:3]}, expected {wanted[:3]}")
for key in ("top", "clocks", "reset", "more_resets", "macros", "platform", "spec", "flow"):
    if a0.get(key) != b0.get(key):
        problems.append(f"{key}: {b0_path} differs from {a0_path}")
for key in ("top", "seconds", "plusargs"):
    if a0["bench"].get(key) != b0["bench"].get(key):
        problems.append(f"bench {key}: {b0_path} differs from {a0_path}")
if problems:
    sys.exit("sources: " + "\n  ".join(problems))

# Fresh copy, so the patch always meets A0's text
if copy_root.exists():
    shutil.rmtree(copy_root)
copied = 0
for names in a0_lists.values():
    for name in names:
        source = Path(name)
        target = copy_root / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
        copied += 1
print(f"sources: {copied} files and folders copied to {copy_root}")
