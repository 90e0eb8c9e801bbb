#!/usr/bin/env python3
"""Clock tree report of a database after the tree is built: insertion delay and skew per clock, mode and corner, the
SRAM clock offset of each macro clock pin against the planned one, and the slew at every pin of the trees against the
limit."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff", "tt")


def fail(message):
    print(f"clocks: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc", "constraints/shift.sdc"])
parser.add_argument("--typical-slew-ps", type=float, default=60.0)
parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER", ""))
parser.add_argument("--jobs", type=int, default=1)
arguments = parser.parse_args()
if not arguments.timer:
    fail("no timer command (CHECK_TIMER)")
for path in [arguments.layout, arguments.settings, *arguments.sdc]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(arguments.work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))

# Every session reads one copy, so that a layout stage that writes the DEF meanwhile can't mix two databases.
snapshot = os.path.join(arguments.work, "layout.def")
shutil.copyfile(arguments.layout, snapshot)
digest = hashlib.sha256(open(snapshot, "rb").read()).hexdigest()[:12]

settings = open(arguments.settings).read()
planned = {}
for name in ("sram_clock_offset_ff", "clock_max_skew", "sram_clock_lead_ss_min", "sram_clock_lead_ss_max"):
    match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", settings, re.M)
    if not match:
        fail(f"{name} not found in {arguments.settings}")
    planned[name] = float(match.group(1))

# A clock-path transition limit in the SDC applies at every corner; without one, the typical corner's limit holds.
sdc_limits = []
for path in arguments.sdc:
    for line in open(path):
        if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", line)
            if not value:
                fail(f"unparsed limit in {path}: {line.strip()}")
            sdc_limits.append(float(value.group(1)))
limits = {corner: min(sdc_limits) for corner in CORNERS} if sdc_limits else {"tt": arguments.typical_slew_ps}

# One session for each mode and corner, each on one thread
def session(mode, corner):
    out = os.path.join(arguments.work, f"{mode}_{corner}.pins")
    log = os.path.join(arguments.work, f"{mode}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CLOCKS_MODE=mode, CLOCKS_CORNER=corner, CLOCKS_DEF=snapshot, CLOCKS_OUT=out)
    with open(log, "w") as log_file:
        status = subprocess.run(shlex.split(arguments.timer) + [os.path.join(here, "clocks.tcl")],
                                env=environment, stdout=log_file, stderr=subprocess.STDOUT).returncode
    return out, log, status


sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    finished = dict(zip(sessions, pool.map(lambda pair: session(*pair), sessions)))

data = {}
freed = {}
for mode, corner in sessions:
    out, log, status = finished[(mode, corner)]
    lines = open(out).read().splitlines() if os.path.exists(out) else []
    if status != 0 or not lines or lines[-1] != f"done {mode} {corner}":
        print(open(log).read()[-2000:])
        fail(f"the {mode} {corner} session ended with {status} and {len(lines)} lines (log {log})")
    records = {"register": {}, "sram": {}, "tree": {}}
    for line in lines[1:-1]:
        fields = line.split()
        try:
            if fields[0] in ("register", "sram") and len(fields) == 5:
                arrival = None if fields[3] == "none" else float(fields[3])
                records[fields[0]].setdefault(fields[1], []).append((fields[2], arrival, float(fields[4])))
            elif fields[0] == "tree" and len(fields) == 5:
                records["tree"].setdefault(fields[1], []).append((fields[2], float(fields[3]), fields[4]))
            elif fields[0] == "freed" and len(fields) == 4 and mode == "shift":
                freed.setdefault(corner, []).append((fields[1], int(fields[2]), int(fields[3])))
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed line in {out}: {line}")
    if not records["register"].get("clk") or not records["register"].get("pclk") or not records["sram"].get("clk"):
        fail(f"{mode} {corner}: registers of clk or pclk or SRAM clock pins missing")
    data[(mode, corner)] = (lines[0], records)

report = [f"database {arguments.layout} (sha256 {digest}), wires from {data[(MODES[0], CORNERS[0])][0].split()[1]}",
          "arrival: rising edge at the clock pin, midway between early and late, in ps", ""]
problems = []

# Insertion delay and skew at the registers
report.append("Registers")
report.append(f"{'mode':<6}{'corner':<7}{'clock':<6}{'pins':>6}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}  no rising edge")
means = {}
for (mode, corner), (_, records) in data.items():
    for clock in ("clk", "pclk"):
        pins = records["register"][clock]
        arrivals = [arrival for _, arrival, _ in pins if arrival is not None]
        missing = len(pins) - len(arrivals)
        if missing:
            problems.append(f"{mode} {corner} {clock}: {missing} of {len(pins)} register clock pins get no rising edge")
        if not arrivals:
            report.append(f"{mode:<6}{corner:<7}{clock:<6}{len(pins):>6}{'-':>9}{'-':>9}{'-':>9}{'-':>8}  {missing}")
            continue
        if not missing:
            means[(mode, corner, clock)] = statistics.fmean(arrivals)
        report.append(f"{mode:<6}{corner:<7}{clock:<6}{len(pins):>6}{min(arrivals):>9.1f}"
                      f"{statistics.fmean(arrivals):>9.1f}{max(arrivals):>9.1f}{max(arrivals) - min(arrivals):>8.1f}"
                      f"  {missing}")

# Shift: the clock gates whose test enable the timer took free of the mode's case analysis
if "shift" in MODES:
    report.append("")
    for corner in CORNERS:
        for port, gates, held in freed.get(corner, []):
            report.append(f"shift {corner}: the test enable of {gates} clock gates timed free of {port}'s case analysis,"
                          f" {held} other pins of {port} held at their value")
        if not freed.get(corner):
            report.append(f"shift {corner}: no clock gate's test enable held at 1")

# SRAM clock offset: how far the SRAM clock pins run ahead of the registers' mean
# The plan's offset is set at FF; each pin must lie within the tree's own skew bound of it.
# At SS the lead must stay inside the plan's band for the paths into and out of the macros.
target = planned["sram_clock_offset_ff"]
band = planned["clock_max_skew"]
bands = {"ff": (target - band, target + band),
         "ss": (planned["sram_clock_lead_ss_min"], planned["sram_clock_lead_ss_max"])}
report += ["", f"SRAM clock offset (register mean less SRAM pin arrival), planned {target:.0f} ps at FF,"
           f" each pin within {band:.0f} ps of it, and {bands['ss'][0]:.0f} to {bands['ss'][1]:.0f} ps at SS"]
report.append(f"{'mode':<6}{'corner':<7}{'pins':>5}{'mean':>9}{'min':>9}{'max':>9}  outside")
for (mode, corner), (_, records) in data.items():
    pins = records["sram"]["clk"]
    if (mode, corner, "clk") not in means or any(arrival is None for _, arrival, _ in pins):
        problems.append(f"{mode} {corner}: no SRAM offset, rising clock edges missing at registers or SRAMs")
        report.append(f"{mode:<6}{corner:<7}{len(pins):>5}{'-':>9}{'-':>9}{'-':>9}  not measured")
        continue
    offsets = {name: means[(mode, corner, "clk")] - arrival for name, arrival, _ in pins}
    low, high = bands.get(corner, (None, None))
    judged = low is not None
    outside = sorted((name for name, offset in offsets.items() if judged and not low <= offset <= high),
                     key=offsets.get)
    report.append(f"{mode:<6}{corner:<7}{len(offsets):>5}{statistics.fmean(offsets.values()):>9.1f}"
                  f"{min(offsets.values()):>9.1f}{max(offsets.values()):>9.1f}  "
                  + (f"{len(outside)}" if judged else "not judged"))
    if judged and outside:
        problems.append(f"{mode} {corner}: {len(outside)} of {len(offsets)} SRAM clock pins outside {low:.0f} to"
                        f" {high:.0f} ps")
        for name in outside:
            report.append(f"    {name} {offsets[name]:.1f}")

# The offset of each SRAM clock pin at every corner, outside the band at FF or SS marked
columns = list(data)
report += ["", "SRAM clock offset at each pin, in ps; * outside the band at FF or SS",
           f"{'pin':<64}" + "".join(f"{mode + ' ' + corner:>11}" for mode, corner in columns)]
for name in sorted({name for _, (_, records) in data.items() for name, _, _ in records["sram"]["clk"]}):
    cells = ""
    for mode, corner in columns:
        arrival = next((arrival for pin, arrival, _ in data[(mode, corner)][1]["sram"]["clk"] if pin == name), None)
        if arrival is None or (mode, corner, "clk") not in means:
            cells += f"{'-':>11}"
            continue
        offset = means[(mode, corner, "clk")] - arrival
        low, high = bands.get(corner, (None, None))
        mark = "*" if low is not None and not low <= offset <= high else " "
        cells += f"{offset:>10.1f}{mark}"
    report.append(f"{name:<64}{cells}")

# Slew at every pin of the trees
report += ["", "Clock slew, worst at each kind of pin, in ps; limit "
           + (f"{min(sdc_limits):.0f} ps from the SDC" if sdc_limits else f"{arguments.typical_slew_ps:.0f} ps at TT")]
report.append(f"{'mode':<6}{'corner':<7}{'clock':<6}{'buffer':>8}{'gate':>8}{'register':>9}{'sram':>8}  worst pin, over")
for (mode, corner), (_, records) in data.items():
    for clock in ("clk", "pclk"):
        pins = [(name, slew, kind) for name, slew, kind in records["tree"].get(clock, [])]
        pins += [(name, slew, "register") for name, _, slew in records["register"][clock]]
        pins += [(name, slew, "sram") for name, _, slew in records["sram"].get(clock, [])]
        worst = {kind: max((slew for _, slew, pin_kind in pins if pin_kind == kind), default=None)
                 for kind in ("buffer", "gate", "register", "sram")}
        name, slew, _ = max(pins, key=lambda pin: pin[1])
        limit = limits.get(corner)
        over = [pin for pin in pins if limit is not None and pin[1] > limit]
        cells = "".join(f"{'-' if value is None else f'{value:.1f}':>{width}}"
                        for value, width in zip(worst.values(), (8, 8, 9, 8)))
        report.append(f"{mode:<6}{corner:<7}{clock:<6}{cells}  {name} {slew:.1f}, "
                      + (f"{len(over)} over {limit:.0f}" if limit is not None else "no limit"))
        if over:
            problems.append(f"{mode} {corner} {clock}: {len(over)} pins over {limit:.0f} ps, worst {name} {slew:.1f}")

with open(os.path.join(arguments.work, "clocks.rpt"), "w") as report_file:
    report_file.write("\n".join(report) + "\n")
print("\n".join(report))
if problems:
    for problem in problems:
        print(f"clocks: {problem}")
    fail(f"{len(problems)} problems")
print("clocks: PASS every clock slew within its limit and every SRAM offset within the plan's band")
