"""Finds the nets of a routed base netlist that the drop-interrupt ECO joins, and writes them as a Tcl dict.

Registers are found by name and give their QN nets, which carry the complement of the register. The core reset is
found by function: every net driven by the core reset synchronizer's cells is simulated with the synchronizer's
output register at 0 and at 1 (test_mode at 0, every other input at random), and those that follow it are the reset
tree's active-high nets. The ECO layout script takes the one of these nearest its spare cells.
"""
import argparse
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Registers at the base's register boundary, by the RTL's names, and the register whose state is the core reset
REGISTERS = {
    "core_state_n": [f"u_regs.core_state[{bit}]" for bit in range(3)],
    "core_write_n": ["u_regs.core_write"],
    "core_word_n": [f"u_regs.core_word[{bit}]" for bit in range(10)],
    "core_wdata1_n": ["u_regs.core_wdata[1]"],
    "drop_format_n": ["u_framer.ev_drop_format"],
    "drop_sa_n": ["u_framer.ev_drop_sa"],
}
CHANGED = {"line_base": "u_regs.irq_line", "rdata1_base": "u_regs.core_rdata[1]"}
RESET_REGISTER = "u_core_reset/rst_reg"
RESET_TREE = "u_core_reset/"


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# Cell functions from Liberty
functions = {}
for path in args.lib:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = block.split(")", 1)[0].strip().strip('"')
        pins = {}
        for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
            found = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
            if found:
                pins[pin] = found.group(1)
        if pins:
            functions.setdefault(cell, pins)
if not functions:
    sys.exit("joins: no cell function read from the Liberty files")


def compile_function(expression):
    python = "(" + expression.replace("!", "~").replace("*", "&").replace("+", "|") + ")"
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    return names, compile(python, "<function>", "eval")


# Netlist
text = open(args.netlist).read()
instances = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    name = unescape(name)
    instances[name] = (cell, pins)
    for pin in functions.get(cell, {}):
        if pin in pins and pins[pin]:
            driver[unescape(pins[pin])] = (name, pin)
    if cell.startswith(("SDFH", "DFFHQN")) and pins.get("QN"):
        driver[unescape(pins["QN"])] = (name, "QN")
if not instances:
    sys.exit(f"joins: no instance read from {args.netlist}")


def register(rtl_name):
    """The flip-flop whose name is the RTL register's followed by synthesis's suffix."""
    found = [name for name in instances if name == rtl_name or name.startswith(rtl_name + "$")]
    if len(found) != 1:
        sys.exit(f"joins: {len(found)} flip-flops for {rtl_name}")
    cell, pins = instances[found[0]]
    if "QN" not in pins or not pins["QN"]:
        sys.exit(f"joins: {found[0]} ({cell}) has no QN net")
    return found[0], pins


joins = {}
for port, names in REGISTERS.items():
    joins[port] = [unescape(register(name)[1]["QN"]) for name in names]
for port, name in CHANGED.items():
    flop, pins = register(name)
    joins[port] = [unescape(pins["D"])]
    joins[port.replace("_base", "_flop")] = [flop]

# Core reset by simulation: bit 0 with the synchronizer's register at 0, bit 1 at 1, repeated over random columns
reset_flop, reset_pins = register(RESET_REGISTER)
columns = 64
width = 2 * columns
mask = (1 << width) - 1
follow = int("10" * columns, 2)
rng = random.Random(1)
values = {}


def doubled(bits):
    """Each random bit in both halves of its column, so that only the reset register differs between them."""
    return int("".join(bit * 2 for bit in f"{bits:0{columns}b}"), 2)


def value(net, depth=0):
    net = unescape(net)
    if net in values:
        return values[net]
    if net in ("1'b0", "1'h0", ""):
        return 0
    if net in ("1'b1", "1'h1"):
        return mask
    if net == "test_mode" or net == "scan_en":
        values[net] = 0
        return 0
    source = driver.get(net)
    if source is None or depth > 200:
        values[net] = doubled(rng.getrandbits(columns))
        return values[net]
    name, pin = source
    cell, pins = instances[name]
    if pin == "QN":
        # State 0 then 1 for the reset register; other registers are random in both halves alike
        state = follow if name == reset_flop else doubled(rng.getrandbits(columns))
        values[net] = ~state & mask
        return values[net]
    names, code = compile_function(functions[cell][pin])
    scope = {n: value(pins.get(n, ""), depth + 1) for n in names}
    values[net] = eval(code, {}, scope) & mask
    return values[net]


reset_high = []
reset_low = []
for net, (name, pin) in driver.items():
    if not name.startswith(RESET_TREE) or pin == "QN":
        continue
    result = value(net)
    if result == follow:
        reset_high.append((net, name))
    elif result == ~follow & mask:
        reset_low.append((net, name))
if not reset_high:
    sys.exit(f"joins: no net of {RESET_TREE} follows {reset_flop} ({len(reset_low)} follow its complement)")
joins["core_rst"] = sorted(net for net, _ in reset_high)

with open(args.out, "w") as out:
    out.write(f"# Nets that the drop-interrupt ECO joins, found in {args.netlist} by eco/a1/joins.py\n")
    for port in sorted(joins):
        out.write(f"dict set eco_joins {port} {{{' '.join('{' + net + '}' for net in joins[port])}}}\n")
print(f"joins: {sum(len(nets) for nets in joins.values())} nets for {len(joins)} ports, "
      f"{len(reset_high)} active-high and {len(reset_low)} active-low nets of the core reset tree")
