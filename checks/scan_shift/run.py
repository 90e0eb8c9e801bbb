#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: every chain shifts a walking one, a walking zero and a random stream in
simulation, and each scan output must give back its scan input after exactly the chain's length."""
import argparse
import math
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

WALK = 48
RANDOM_BITS = 256


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="galaxite_ice")
parser.add_argument("--sim", default=os.environ.get("CHECK_SIM", ""))
arguments = parser.parse_args()
if not arguments.sim:
    fail("no simulator command (CHECK_SIM)")
for path in [arguments.netlist, arguments.cells, arguments.settings, *arguments.macros]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(arguments.work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))

# Chain plan, as the stitch makes it
settings = open(arguments.settings).read()
values = {}
for name in ("scan_chains", "scan_pclk_chain"):
    match = re.search(rf"^\s*set\s+{name}\s+(\d+)", settings, re.M)
    if not match:
        fail(f"{name} not found in {arguments.settings}")
    values[name] = int(match.group(1))
chain_count = values["scan_chains"]
pclk_chain = values["scan_pclk_chain"]
if chain_count != 16:
    fail(f"{chain_count} chains in the settings, the testbench has 16")

if not re.search(rf"^module {re.escape(arguments.top)}\b", open(arguments.netlist).read(), re.M):
    fail(f"no module {arguments.top} in {arguments.netlist}")
design = netlist_reader.Netlist(arguments.netlist)
# Spare flip-flops join no chain, used or not (doc/plan.rst, "Spare cells"), so the chains are counted without them.
flops = design.instances(r"SDFH")
spares = [flop for flop in flops if flop.startswith("spare_")]
flops = [flop for flop in flops if not flop.startswith("spare_")]
by_clock = {"clk": 0, "pclk": 0}
strays = []
for flop in flops:
    root = design.clock_root(design.pins[flop].get("CLK", ""))
    if root in by_clock:
        by_clock[root] += 1
    else:
        strays.append(f"{flop} ({root})")
if not flops:
    fail("no scan flop in the netlist")
if strays:
    fail(f"{len(strays)} scan flops clocked from neither clk nor pclk, first {strays[0]}")


# Columns of equal count of the clk flops, then every pclk flop in the last chain. Every flop inverts, and the buffers
# and inverter pairs that repair may add keep the polarity, so a chain of odd length inverts.
def tcl_round(value):
    return math.floor(value + 0.5)


clk_chains = chain_count - 1
per_chain = by_clock["clk"] / clk_chains
expected = {}
for chain in range(clk_chains):
    expected[chain] = ("clk", tcl_round((chain + 1) * per_chain) - tcl_round(chain * per_chain))
expected[pclk_chain] = ("pclk", by_clock["pclk"])
if sorted(expected) != list(range(chain_count)):
    fail(f"the pclk chain {pclk_chain} is not the last")

# Streams: a walking one and a walking zero, placed apart for each chain, a random stream, then zeros until the
# longest chain of the clock has emptied
patterns = {}
for chain in range(chain_count):
    offset = chain % WALK
    walking_one = [0] * WALK
    walking_one[offset] = 1
    walking_zero = [1 - bit for bit in walking_one]
    generator = random.Random(1000 + chain)
    patterns[chain] = walking_one + walking_zero + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
pattern_length = 2 * WALK + RANDOM_BITS

phases = []
for clock in ("clk", "pclk"):
    chains = [chain for chain in range(chain_count) if expected[chain][0] == clock]
    longest = max(expected[chain][1] for chain in chains)
    cycles = pattern_length + longest + 8
    streams = {chain: patterns[chain] + [0] * (cycles - pattern_length) if chain in chains else [0] * cycles
               for chain in range(chain_count)}
    phases.append((clock, chains, cycles, streams))

stream_path = os.path.join(arguments.work, "stream.mem")
with open(stream_path, "w") as stream_file:
    for clock, chains, cycles, streams in phases:
        for cycle in range(cycles):
            stream_file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

# Simulation
list_path = os.path.join(arguments.work, "files.f")
with open(list_path, "w") as file_list:
    file_list.write("--top-module scan_shift_tb\n")
    file_list.write(f"+define+CHECK_TOP={arguments.top}\n")
    for path in [arguments.cells, *arguments.macros, arguments.netlist, os.path.join(here, "scan_shift_tb.sv")]:
        file_list.write(os.path.abspath(path) + "\n")
observed_path = os.path.join(arguments.work, "observed.txt")
if os.path.exists(observed_path):
    os.remove(observed_path)
command = shlex.split(arguments.sim) + ["-f", list_path, f"+stream={stream_path}", f"+observed={observed_path}",
                                        f"+clk_cycles={phases[0][2]}", f"+pclk_cycles={phases[1][2]}",
                                        "+no_macro_checks"]
log_path = os.path.join(arguments.work, "sim.log")
with open(log_path, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    print(open(log_path).read()[-3000:])
    fail(f"the simulation exited with {status} (log {log_path})")
lines = open(observed_path).read().split()
if len(lines) != phases[0][2] + phases[1][2] or any(len(line) != chain_count for line in lines):
    fail(f"{observed_path} has {len(lines)} records, {phases[0][2] + phases[1][2]} expected")

# Each chain's latency and polarity, measured: every offset at which the whole output stream is the input stream,
# straight or inverted
results = []
start = 0
for clock, chains, cycles, streams in phases:
    records = lines[start:start + cycles]
    start += cycles
    for chain in chains:
        column = chain_count - 1 - chain
        observed = "".join(record[column] for record in records).lower()
        sent = "".join(str(bit) for bit in streams[chain])
        inverted = sent.translate(str.maketrans("01", "10"))
        matches = []
        for latency in range(1, cycles - pattern_length + 1):
            if observed[latency:] == sent[:cycles - latency]:
                matches.append((latency, 0))
            if observed[latency:] == inverted[:cycles - latency]:
                matches.append((latency, 1))
        length = expected[chain][1]
        polarity = length % 2
        unknown = sum(1 for bit in observed[length:] if bit not in "01")
        if matches == [(length, polarity)]:
            verdict = "pass"
        elif not matches:
            wanted = (sent if not polarity else inverted)[:cycles - length]
            first = next((cycle for cycle in range(cycles - length) if observed[length + cycle] != wanted[cycle]), None)
            verdict = f"FAIL no latency gives the input back (first difference at cycle {length + first}" \
                      f" for {length} flops, {unknown} X or Z after it)" if first is not None else "FAIL no match"
        else:
            verdict = "FAIL " + ", ".join(f"{latency} flops {'inverting' if inverse else 'straight'}"
                                          for latency, inverse in matches)
        measured = ", ".join(str(latency) for latency, _ in matches) or "none"
        results.append((chain, clock, length, "inverting" if polarity else "straight", measured, verdict))

report = [f"netlist {arguments.netlist}: {len(flops)} scan flops, {by_clock['clk']} on clk, {by_clock['pclk']} on pclk, "
          f"{len(spares)} spare flip-flops outside the chains",
          f"{'chain':>5} {'clock':>5} {'expected':>8} {'polarity':>9} {'measured':>9}  result"]
for chain, clock, length, polarity, measured, verdict in sorted(results):
    report.append(f"{chain:>5} {clock:>5} {length:>8} {polarity:>9} {measured:>9}  {verdict}")
failed = [result for result in results if result[5] != "pass"]
with open(os.path.join(arguments.work, "scan_shift.rpt"), "w") as report_file:
    report_file.write("\n".join(report) + "\n")
print("\n".join(report))
if failed or len(results) != chain_count:
    fail(f"{len(failed)} of {chain_count} chains wrong")
print(f"scan_shift: PASS {chain_count} chains, {len(flops)} flops, each gives back its input after its length")
