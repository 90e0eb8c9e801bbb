"""Finds the nets of a routed base netlist that the drop-interrupt ECO joins, and writes them as a Tcl dict.

Registers are found by name and give their QN nets, which carry the complement of the register. The core reset
and the access decode are found by function, in one simulation of the combinational logic with the registers at
chosen or random states (test_mode at 0): the reset tree's nets that are high out of reset, and any net that equals
a term of the decode. The ECO layout script takes the reset net that reaches its spare cells first.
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
parser.add_argument("--svh", required=True)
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

# One simulation of the combinational logic, 1,024 columns at once. Registers hold random states, but for those of
# the register access, which mostly hold an execute cycle at IRQ_STATUS, IRQ_ENABLE or an address one bit away.
# test_mode and scan_en are 0, and every other input is random.
COLUMNS = 1024
MASK = (1 << COLUMNS) - 1
rng = random.Random(1)
state_word = [rng.choice([0x043, 0x044, 0x043 ^ (1 << rng.randrange(10)), 0x044 ^ (1 << rng.randrange(10)),
                          rng.randrange(1024)]) for _ in range(COLUMNS)]
state_exec = [rng.random() < 0.7 for _ in range(COLUMNS)]
state_code = [1 if e else rng.randrange(8) for e in state_exec]
state_write = [rng.random() < 0.5 for _ in range(COLUMNS)]


def vector(bits):
    return sum(1 << column for column, bit in enumerate(bits) if bit)


forced = {}
for bit in range(3):
    forced[register(f"u_regs.core_state[{bit}]")[0]] = vector(code >> bit & 1 for code in state_code)
for bit in range(10):
    forced[register(f"u_regs.core_word[{bit}]")[0]] = vector(word >> bit & 1 for word in state_word)
forced[register("u_regs.core_write")[0]] = vector(state_write)
reset_flop, reset_pins = register(RESET_REGISTER)
reset_state = rng.getrandbits(COLUMNS)
forced[reset_flop] = reset_state

values = {"test_mode": 0, "scan_en": 0, "1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK, "": 0}


def value(net):
    net = unescape(net)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        source = driver.get(current)
        if source is None:
            values[current] = rng.getrandbits(COLUMNS)
            stack.pop()
            continue
        name, pin = source
        cell, pins = instances[name]
        if pin == "QN":
            values[current] = ~forced.get(name, rng.getrandbits(COLUMNS)) & MASK
            stack.pop()
            continue
        names, code = compile_function(functions[cell][pin])
        inputs = [unescape(pins.get(n, "")) for n in names]
        waiting = [n for n in inputs if n not in values]
        if waiting:
            stack.extend(waiting)
            continue
        values[current] = eval(code, {}, dict(zip(names, (values[n] for n in inputs)))) & MASK
        stack.pop()
    return values[net]


for net in driver:
    value(net)

# Copies of each register's QN: every net equal to it in every column, the QN net first. The layout script taps the
# copy with the most slack, so that the change's load slows none of the base's tight paths.
for port in REGISTERS:
    copies = []
    for qn in joins[port]:
        same = sorted(net for net, (name, pin) in driver.items()
                      if values[net] == values[qn] and net != qn and not instances[name][0].startswith("HB"))
        copies.append([qn] + same)
    joins[port] = copies

# Core reset: the nets of the reset synchronizer's tree that are the complement of its output register, so high
# out of reset
reset_low = [net for net, (name, pin) in driver.items()
             if name.startswith(RESET_TREE) and pin != "QN" and values[net] == ~reset_state & MASK]
if not reset_low:
    sys.exit(f"joins: no net of {RESET_TREE} is the complement of {reset_flop}")
joins["core_run"] = sorted(reset_low)

# Terms of the access decode that the base may already have: for each, the nets equal to it or to its complement,
# else the logic decodes it from the registers and earlier terms. Strobes come last, so that a base that has one
# lends it whole.
is_exec = state_exec
is_high = [word >> 4 == 0x043 >> 4 for word in state_word]
is_status = [word == 0x043 for word in state_word]
is_enable = [word == 0x044 for word in state_word]
terms = [
    ("exec", is_exec, "~core_state_n == CORE_EXEC"),
    ("word_high", is_high, "~core_word_n[9:4] == ADDR_IRQ_STATUS[9:4]"),
    ("is_status", is_status, "word_high && ~core_word_n[3:0] == ADDR_IRQ_STATUS[3:0]"),
    ("is_enable", is_enable, "word_high && ~core_word_n[3:0] == ADDR_IRQ_ENABLE[3:0]"),
    ("wr_status", [e and w and s for e, w, s in zip(is_exec, state_write, is_status)], "exec && !core_write_n && is_status"),
    ("wr_enable", [e and w and s for e, w, s in zip(is_exec, state_write, is_enable)], "exec && !core_write_n && is_enable"),
    ("rd_status", [e and not w and s for e, w, s in zip(is_exec, state_write, is_status)], "exec && core_write_n && is_status"),
    ("rd_enable", [e and not w and s for e, w, s in zip(is_exec, state_write, is_enable)], "exec && core_write_n && is_enable"),
]
found = {}
lines = []
for term, bits, fallback in terms:
    target = vector(bits)
    if not 0 < bin(target).count("1") < COLUMNS:
        sys.exit(f"joins: the stimulus never or always gives {term}")
    # A net driven by a cell under the x1 size is passed over: it reaches a spare cluster only a short way.
    strong = [net for net, (name, pin) in driver.items() if pin != "QN" and not re.search(r"xp\d", instances[name][0])]
    high = sorted(net for net in strong if values[net] == target)
    low = sorted(net for net in strong if values[net] == ~target & MASK)
    if high or low:
        joins[f"{term}_join"] = high or low
        found[term] = "high" if high else "low"
        lines.append(f"  assign {term} = {'' if high else '!'}{term}_join;")
    else:
        lines.append(f"  assign {term} = {fallback};")
# Read data bit 1: the new term joins the old next state. Where the flop's data comes from a NAND gate (through
# buffers only), the term goes into one of that gate's inputs instead, as its complement ANDed in, which keeps the
# slower inputs' paths as they were; the layout script takes the input that arrives first. Else the term is ORed
# in at the flop.
rdata_flop, rdata_pins = register(CHANGED["rdata1_base"])
net = unescape(rdata_pins["D"])
gate = None
while net in driver:
    name, pin = driver[net]
    cell, pins = instances[name]
    if re.match(r"(BUF|HB)", cell):
        net = unescape(pins["A"])
        continue
    names, code = compile_function(functions[cell][pin])
    table = [eval(code, {}, {n: (row >> i) & 1 for i, n in enumerate(names)}) & 1 for row in range(1 << len(names))]
    if len(names) > 1 and table == [1] * ((1 << len(names)) - 1) + [0]:
        gate = (name, cell, names, pins)
    break
# irq_line: where its data comes from a NOR gate (through buffers only) with the core reset as one input, the new
# term is ORed in through the other inputs, each ANDed with the term's complement, so that the reset's path, the
# tightest of the register, keeps its single gate. Else the term is ORed in at the flop and the reset gates it last.
line_flop, line_pins = register(CHANGED["line_base"])
net = unescape(line_pins["D"])
line_gate = None
while net in driver:
    name, pin = driver[net]
    cell, pins = instances[name]
    if re.match(r"(BUF|HB)", cell):
        net = unescape(pins["A"])
        continue
    names, code = compile_function(functions[cell][pin])
    table = [eval(code, {}, {n: (row >> i) & 1 for i, n in enumerate(names)}) & 1 for row in range(1 << len(names))]
    others = [n for n in names if values.get(unescape(pins.get(n, ""))) != reset_state]
    if len(names) > 1 and table == [1] + [0] * ((1 << len(names)) - 1) and len(others) == len(names) - 1 and len(others) <= 2:
        line_gate = (name, cell, others)
    break
if line_gate:
    name, cell, others = line_gate
    joins["line_gate"] = [name]
    joins["line_gate_pins"] = others
    lines.append(f"  // irq_line through the inputs {', '.join(others)} of {name} ({cell}), whose other input is the reset")
    lines.append("  assign line_term_n = !(drop_status && drop_enable);")
    for index in range(2):
        if index < len(others):
            lines.append(f"  AND2x2_ASAP7_75t_R u_line_join_{index} (.A(line_in_{index}), .B(line_term_n), .Y(line_in_{index}_d));")
        else:
            lines.append(f"  assign line_in_{index}_d = line_in_{index};")
    lines.append("  assign line_d = line_base;")
else:
    lines.append("  // irq_line at the flip-flop, the reset gating the last cell")
    lines.append("  OR2x2_ASAP7_75t_R u_line_either (.A(line_base), .B(drop_status && drop_enable), .Y(line_either));")
    lines.append("  AND2x2_ASAP7_75t_R u_line_join (.A(core_run), .B(line_either), .Y(line_d));")
    lines.append("  assign line_in_0_d = line_in_0;")
    lines.append("  assign line_in_1_d = line_in_1;")

if gate:
    name, cell, names, pins = gate
    joins["rdata1_gate"] = [name]
    joins["rdata1_gate_pins"] = names
    lines.append(f"  // Read data bit 1 through an input of {name} ({cell})")
    lines.append("  AND2x2_ASAP7_75t_R u_rdata1_join (.A(rdata1_input), .B(rdata1_term_n), .Y(rdata1_input_d));")
    lines.append("  assign rdata1_d = rdata1_base;")
else:
    lines.append("  // Read data bit 1 at the flip-flop")
    lines.append("  OR2x2_ASAP7_75t_R u_rdata1_join (.A(rdata1_base), .B(rdata1_term), .Y(rdata1_d));")
    lines.append("  assign rdata1_input_d = rdata1_input;")

with open(args.svh, "w") as out:
    out.write(f"  // Decode terms, from the nets that eco/a1/joins.py found in {args.netlist} or from the registers\n")
    out.write("\n".join(lines) + "\n")

with open(args.out, "w") as out:
    out.write(f"# Nets that the drop-interrupt ECO joins, found in {args.netlist} by eco/a1/joins.py\n")
    for port in sorted(joins):
        if port in REGISTERS:
            bits = " ".join("{" + " ".join("{" + net + "}" for net in copies) + "}" for copies in joins[port])
            out.write(f"dict set eco_joins {port} {{{bits}}}\n")
        else:
            out.write(f"dict set eco_joins {port} {{{' '.join('{' + net + '}' for net in joins[port])}}}\n")
print(f"joins: {sum(len(nets) for nets in joins.values())} nets for {len(joins)} ports, {len(reset_low)} nets of the "
      f"core reset tree; terms found: {', '.join(f'{k} ({v})' for k, v in found.items()) or 'none'}; "
      f"decoded here: {', '.join(term for term, _, _ in terms if term not in found) or 'none'}; read data bit 1 "
      f"{'through an input of ' + joins['rdata1_gate'][0] if gate else 'at its flip-flop'}; irq_line "
      f"{'through ' + joins['line_gate'][0] if line_gate else 'at its flip-flop'}")
