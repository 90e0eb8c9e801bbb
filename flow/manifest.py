"""Writes the manifest of a hand-off folder: each file with its size, sha256, source and kind, and the commit."""
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--build", required=True, help="the build folder that the files come from")
parser.add_argument("--run", default="", help="run name; the folder's path if empty")
parser.add_argument("--top", required=True)
parser.add_argument("--check-log", required=True, help="the views check's output on these views")
parser.add_argument("files", nargs="+", help="NAME=SOURCE, NAME in the folder")
arguments = parser.parse_args()

MANIFEST = "manifest.txt"
faults = []


def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as reading:
        for block in iter(lambda: reading.read(1 << 20), b""):
            hashing.update(block)
    return hashing.hexdigest()


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


# Kind of each file, from its name
top = re.escape(arguments.top)
kinds = [
    (rf"{top}\.gds", "layout (GDS)"),
    (rf"{top}\.lef", "abstract (LEF)"),
    (rf"{top}\.v", "routed netlist"),
    (rf"{top}\.spef", "parasitics (SPEF), read by every model"),
    (rf"{top}_(\w+)\.sdc", "constraints of mode {0}"),
    (rf"{top}_([a-z]+)_(ss|tt|ff)\.lib", "timing model, mode {0} at {1} (estimate)"),
]


def kind_of(name):
    for pattern, label in kinds:
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# Files against their sources
entries = []
for entry in arguments.files:
    name, _, source = entry.partition("=")
    path = os.path.join(arguments.folder, name)
    kind = kind_of(name)
    if not source or kind is None:
        faults.append(f"{entry}: not NAME=SOURCE with a known kind of file")
        continue
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.append(f"{name}: missing or empty in {arguments.folder}")
        continue
    if not os.path.isfile(source):
        faults.append(f"{name}: source {source} missing")
        continue
    sha = digest(path)
    if digest(source) != sha:
        faults.append(f"{name}: differs from its source {source}")
        continue
    made = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    entries.append((name, os.path.getsize(path), sha, made.strftime("%Y-%m-%dT%H:%M:%SZ"), source, kind))

listed = {entry.partition("=")[0] for entry in arguments.files}
extra = sorted(name for name in os.listdir(arguments.folder) if name not in listed and name != MANIFEST)
if extra:
    faults.append(f"files not in the list: {' '.join(extra)}")

# The views check on these views
with open(arguments.check_log) as reading:
    verdict = [line.strip() for line in reading if line.startswith("views PASS") or line.startswith("views FAIL")]
if len(verdict) != 1 or not verdict[0].startswith("views PASS:"):
    faults.append(f"views check in {arguments.check_log} did not pass: {verdict[-1] if verdict else 'no verdict line'}")

if faults:
    for fault in faults:
        print(f"manifest {arguments.revision}: {fault}", file=sys.stderr)
    sys.exit(f"manifest {arguments.revision}: not written, {len(faults)} faults")

# Commit and tree
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
tree = "clean" if not changed else f"{len(changed)} tracked files changed: {' '.join(changed)}"
written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

lines = [
    f"Hand-off views of {arguments.top}, revision {arguments.revision}",
    "",
    f"run        {arguments.run or arguments.folder}",
    f"folder     {arguments.folder}",
    f"build      {arguments.build}",
    f"commit     {commit}",
    f"tree       {tree}",
    f"written    {written}",
    f"check      {verdict[0]} ({arguments.check_log})",
    "",
    "Every file was checked against its source in the build folder, which make found up to date with its inputs",
    "in the tree above. 'made' is the source's modification time.",
    "",
    "ASAP7 has one set of extraction rules, so there is one SPEF, and every timing model (func at SS, TT and FF,",
    "shift at SS and FF) was written from it. Sign-off's slow, typical and fast corners read one extraction too.",
    "",
    "Estimates: every figure in the timing models. The SRAM views are typical only, so each model's SRAM arcs,",
    "the slow and fast ones included, rest on the typical view with the constraints' 10% derate, and each model",
    "was timed in a session of its own on the views' extraction, not in sign-off's timing sessions.",
    "",
    f"{'file':<28} {'bytes':>11}  {'sha256':<64}  {'made':<20}  {'source':<54}  kind",
]
for name, size, sha, made, source, kind in entries:
    lines.append(f"{name:<28} {size:>11}  {sha}  {made:<20}  {source:<54}  {kind}")

partial = os.path.join(arguments.folder, MANIFEST + ".partial")
with open(partial, "w") as writing:
    writing.write("\n".join(lines) + "\n")
os.replace(partial, os.path.join(arguments.folder, MANIFEST))
print(f"manifest {arguments.revision}: {len(entries)} files in {arguments.folder}/{MANIFEST}, tree {'clean' if not changed else 'changed'}")
