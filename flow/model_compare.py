#!/usr/bin/env python3
"""Timing models against the routed block: the wrapper that times a model with the block's port budgets, and the
table of each port's arcs in the model against sign-off's timing of the block (flow/model_compare.tcl writes both
sides' reports)."""
import argparse
import re
import sys
import tkinter

# Two arcs closer than this are equal. Figures that must agree exactly may differ by the reports' rounding to 1 fs.
EQUAL_PS = 0.5
ROUNDING_PS = 0.005


class Unparsed(Exception):
    pass


def fail(message):
    print(f"model_compare FAIL: {message}")
    sys.exit(1)


# Constraints as the block session wrote them, evaluated with a recording stub for each command
QUERIES = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_lib_cells": "lib_cell",
           "get_cells": "cell", "get_nets": "net"}
COMMANDS = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
            "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
            "set_clock_groups", "set_disable_timing", "set_case_analysis", "set_timing_derate", "set_load",
            "set_driving_cell")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing", "set_case_analysis")


def read_constraints(path):
    tcl = tkinter.Tcl()
    recorded = []
    for query, kind in QUERIES.items():
        tcl.createcommand(query, lambda *names, kind=kind: tcl.call("list", kind, *names))
    for command in COMMANDS:
        tcl.createcommand(command, lambda *words, command=command: recorded.append((command, list(words))) or "")
    try:
        tcl.eval(open(path).read())
    except tkinter.TclError as error:
        raise Unparsed(f"{path}: {error}")
    return tcl, recorded


def objects(tcl, word):
    """[(kind, name)] of an argument that holds queries, or [] for a plain word."""
    items = tcl.splitlist(word)
    if len(items) >= 2 and items[0] in QUERIES.values():
        return [(items[0], name) for name in items[1:]]
    found = []
    for item in items:
        inner = tcl.splitlist(item)
        if len(inner) >= 2 and inner[0] in QUERIES.values():
            found += [(inner[0], name) for name in inner[1:]]
        elif len(items) > 1 or item != word:
            return []
    return found


def render(tcl, word):
    found = objects(tcl, word)
    if not found:
        return word if re.fullmatch(r"[-\w.]+", word) else "{" + word + "}"
    query = {kind: name for name, kind in QUERIES.items()}
    parts = [f"[{query[kind]} {{{name}}}]" for kind, name in found]
    return parts[0] if len(parts) == 1 else "[list " + " ".join(parts) + "]"


def delay_options(tcl, words):
    """value, clock, reference pin, sides (min, max), ports of a set_input_delay or set_output_delay."""
    value, clock, reference, sides, ports, at = None, None, None, set(), [], 0
    while at < len(words):
        word = words[at]
        if word == "-clock":
            clock = objects(tcl, words[at + 1])[0][1]
            at += 2
            continue
        if word == "-reference_pin":
            reference = objects(tcl, words[at + 1])[0][1]
            at += 2
            continue
        if word in ("-min", "-max"):
            sides.add(word[1:])
        elif word in ("-rise", "-fall"):
            raise Unparsed(f"delay with {word} is not handled: {words}")
        elif word == "-add_delay":
            pass
        elif objects(tcl, word):
            ports += [name for kind, name in objects(tcl, word) if kind == "port"]
        elif re.fullmatch(r"-?\d+(\.\d+)?", word):
            value = float(word)
        else:
            raise Unparsed(f"delay option {word} is not handled: {words}")
        at += 1
    if value is None or clock is None or not ports:
        raise Unparsed(f"delay without value, clock or port: {words}")
    return value, clock, reference, sides or {"min", "max"}, ports


def port_budgets(tcl, recorded):
    """{(port, side): (clock, value, reference pin)} of each direction."""
    budgets = {"input": {}, "output": {}}
    for command, words in recorded:
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        value, clock, reference, sides, ports = delay_options(tcl, words)
        direction = "input" if command == "set_input_delay" else "output"
        for port in ports:
            for side in sides:
                if (port, side) in budgets[direction]:
                    raise Unparsed(f"{port} has two {side} {direction} delays")
                budgets[direction][(port, side)] = (clock, value, reference)
    return budgets


# Port reports of one session
NUMBER = r"-?\d+\.\d{3}"
LINE = re.compile(rf"^ *({NUMBER})? +({NUMBER}) ([\^v ]) (\S.*)$")


def read_report(path):
    report = {"meta": None, "min_period": {}, "ports": {}, "parasitics": None, "liberty": []}
    lines = open(path).read().split("\n")
    at = 0
    while at < len(lines):
        line = lines[at]
        at += 1
        if not line.strip():
            continue
        meta = re.fullmatch(r"compare corner (\w+) mode (\w+) step (\w+)", line)
        period = re.fullmatch(rf"compare min_period (\S+) ({NUMBER})", line)
        parasitics = re.fullmatch(r"compare parasitics (\S+), (\d+) drivers without loads left out", line)
        liberty = re.fullmatch(r"compare liberty (\S+) from sign-off", line)
        port = re.fullmatch(r"compare port (\S+) (input|output) (setup|hold)", line)
        if meta:
            report["meta"] = meta.groups()
        elif period:
            report["min_period"][period.group(1)] = float(period.group(2))
        elif parasitics:
            report["parasitics"] = parasitics.group(1)
        elif liberty:
            report["liberty"].append(liberty.group(1))
        elif port:
            end = lines.index("compare end", at)
            name, direction, check = port.groups()
            entry = report["ports"].setdefault(name, {"direction": direction, "setup": None, "hold": None})
            if entry["direction"] != direction or entry[check] is not None:
                raise Unparsed(f"{path}: port {name} {check} reported twice")
            try:
                entry[check] = read_paths(lines[at:end])
            except Unparsed as error:
                raise Unparsed(f"{path}: {name} {check}: {error}")
            at = end + 1
        else:
            raise Unparsed(f"{path}: {line}")
    if report["meta"] is None or not report["ports"] or not report["min_period"]:
        raise Unparsed(f"{path}: no session line, ports or minimum periods")
    return report


def read_paths(lines):
    messages = [line[len("compare message "):] for line in lines if line.startswith("compare message ")]
    text = [line for line in lines if line.strip() and not line.startswith("compare message ")]
    if text == ["No paths found."]:
        return {"paths": [], "messages": messages}
    paths, path, section = [], None, None
    for at, line in enumerate(text):
        start = re.fullmatch(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?", line)
        more = re.fullmatch(r" +\((.*)\)", line)
        if start:
            if start.group(1) == "Startpoint":
                path = {"start": start.group(2), "pins": [], "launch": None, "capture": None, "launch_latency": None,
                        "capture_latency": None, "input_external": None, "output_external": None, "arrival": None,
                        "required": None, "slack": None, "uncertainty": 0.0, "crpr": 0.0, "library": None,
                        "path_delay": None, "start_kind": start.group(3) or "", "end_kind": ""}
                paths.append(path)
                section = "source"
            else:
                path["end"] = start.group(2)
                path["end_kind"] = start.group(3) or ""
            continue
        if more and path is not None and text[at - 1].startswith(("Startpoint", "Endpoint")):
            path["end_kind" if text[at - 1].startswith("Endpoint") else "start_kind"] = more.group(1)
            continue
        group = re.fullmatch(r"Path (Group|Type): (.+)", line)
        if group:
            path[group.group(1).lower()] = group.group(2)
            continue
        if re.fullmatch(r" *Delay +Time +Description", line) or re.fullmatch(r"-+", line):
            continue
        value = LINE.match(line)
        if not value or path is None:
            raise Unparsed(line)
        increment = float(value.group(1)) if value.group(1) else None
        time = float(value.group(2))
        description = value.group(4)
        clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
        if clock:
            path["launch" if section == "source" else "capture"] = clock.group(1)
        elif description in ("clock network delay (propagated)", "clock network delay (ideal)"):
            path["launch_latency" if section == "source" else "capture_latency"] = increment
        elif description == "clock source latency":
            pass
        elif description == "input external delay":
            path["input_external"] = time
        elif description == "output external delay":
            path["output_external"] = increment
        elif description == "data arrival time":
            if section == "source":
                path["arrival"] = time
                section = "target"
        elif description == "data required time":
            if path["required"] is None:
                path["required"] = time
            section = "summary"
        elif description == "clock uncertainty":
            path["uncertainty"] = increment
        elif description == "clock reconvergence pessimism":
            path["crpr"] = increment
        elif description in ("library setup time", "library hold time"):
            path["library"] = increment
        elif description in ("max_delay", "min_delay"):
            path["path_delay"] = increment
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", description):
            path["slack"] = time
        elif re.fullmatch(r"\S+ \(.+\)", description):
            if section == "source":
                pin, cell = re.fullmatch(r"(\S+) \((.+)\)", description).groups()
                path["pins"].append((pin, cell, increment, time))
        else:
            raise Unparsed(line)
    for path in paths:
        missing = [key for key in ("end", "group", "type", "arrival", "required", "slack") if path.get(key) is None]
        if missing:
            raise Unparsed(f"path from {path['start']} lacks {', '.join(missing)}")
        if path["type"] not in ("max", "min"):
            raise Unparsed(f"path type {path['type']}")
        computed = path["required"] - path["arrival"] if path["type"] == "max" else path["arrival"] - path["required"]
        if abs(computed - path["slack"]) > ROUNDING_PS:
            raise Unparsed(f"slack {path['slack']} of the path from {path['start']} is not its times' difference")
        for side, kind in (("launch", "start_kind"), ("capture", "end_kind")):
            if path[side] is None:
                clocked = re.search(r"clocked by (\S+)$", path[kind])
                path[side] = clocked.group(1) if clocked else None
    return {"paths": paths, "messages": messages}


# Liberty: the minimum period of each clock pin
def model_min_periods(path, clocks):
    text = open(path).read()
    periods = {}
    for clock in clocks:
        start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{', text, re.M)
        if not start:
            raise Unparsed(f"{path}: no pin {clock}")
        depth, at = 1, start.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if not brace:
                raise Unparsed(f"{path}: pin {clock} is not closed")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        body = text[start.end():at]
        found = re.findall(r'timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*'
                           r'values\s*\(\s*"([-\d.]+)"\s*\)\s*;\s*\}\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*'
                           r'values\s*\(\s*"([-\d.]+)"\s*\)', body)
        if len(found) != 1 or len(re.findall(r"minimum_period", body)) != 1:
            raise Unparsed(f"{path}: pin {clock} has {len(re.findall(r'minimum_period', body))} minimum periods")
        periods[clock] = max(float(value) for value in found[0])
    return periods


# Wrapper: a netlist with the block's ports around one instance of the model, and its constraints
def write_wrapper(arguments):
    with open(arguments.netlist) as reading:
        head = reading.read(200000)
    module = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);(.*?)^\s*wire\b", head, re.M | re.S)
    if not module:
        fail(f"no module {arguments.top} with its port declarations in {arguments.netlist}")
    named = [name.strip() for name in module.group(1).split(",")]
    ports = []
    for line in module.group(2).split("\n"):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);\s*", line)
        if not found:
            fail(f"port declaration not read: {line.strip()}")
        ports.append(found.groups())
    if not ports or sorted(named) != sorted(name for _, _, name in ports):
        fail(f"{arguments.netlist}: port list and declarations differ")
    with open(arguments.out, "w") as writing:
        writing.write(f"// Written by flow/model_compare.py: the ports of {arguments.top} around one instance of its "
                      "timing model\n")
        writing.write(f"module {arguments.top}_wrapper ({', '.join(named)});\n")
        for direction, width, name in ports:
            writing.write(f"  {direction} {(width or '').strip()}{' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        writing.write(f"  {arguments.top} block (\n    {connections}\n  );\nendmodule\n")
    print(f"model_compare: wrapper of {len(ports)} ports in {arguments.out}")


def reference_latencies(report, budgets):
    """{(direction, clock, side): ps}: the arrival of each reference register's clock pin, from the block's port
    paths. Sign-off's timer takes its late arrival on max paths and its early one on min paths, inputs and outputs
    alike."""
    references = {}
    for direction in budgets:
        for (port, side), (clock, value, reference) in budgets[direction].items():
            if reference:
                references.setdefault((direction, clock, side), set()).add(reference)
    if any(len(pins) != 1 for pins in references.values()):
        raise Unparsed(f"more than one reference register for a clock: {references}")
    found = {}
    for name, entry in report["ports"].items():
        for check, side in (("setup", "max"), ("hold", "min")):
            for path in (entry[check] or {"paths": []})["paths"]:
                if path["path_delay"] is not None:
                    continue
                if entry["direction"] == "input" and path["input_external"] is not None:
                    key, latency = ("input", path["launch"], side), path["launch_latency"]
                elif entry["direction"] == "output" and path["output_external"] is not None:
                    key, latency = ("output", path["capture"], side), path["capture_latency"]
                else:
                    continue
                if key in references and latency is not None:
                    found.setdefault(key, set()).add(latency)
    for key, values in found.items():
        if max(values) - min(values) > ROUNDING_PS:
            raise Unparsed(f"the reference of {key[1]} arrives at {sorted(values)} ps on different {key[0]} {key[2]} paths")
    missing = set(references) - set(found)
    if missing:
        raise Unparsed(f"no port path shows the reference arrival of {sorted(missing)}")
    return {key: min(values) for key, values in found.items()}


def write_wrapper_constraints(arguments):
    try:
        tcl, recorded = read_constraints(arguments.constraints)
        budgets = port_budgets(tcl, recorded)
        report = read_report(arguments.block)
        latencies = reference_latencies(report, budgets)
    except Unparsed as error:
        fail(str(error))
    lines = [f"# Written by flow/model_compare.py from {arguments.constraints}: the model's wrapper with the block's",
             "# port budgets, each counted from the reference register's arrival in the block session.",
             "set_units -time ps -capacitance fF"]
    kept = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
            "set_driving_cell", "set_timing_derate")
    for command, words in recorded:
        if command not in kept:
            continue
        if command == "set_timing_derate" and any(objects(tcl, word) for word in words):
            continue
        lines.append(" ".join([command] + [render(tcl, word) for word in words]))
    for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
        for (port, side), (clock, value, reference) in sorted(budgets[direction].items()):
            shift = latencies[(direction, clock, side)] if reference else 0.0
            delay = value + shift if direction == "input" else value - shift
            lines.append(f"{command} {delay:.3f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                         f"[get_ports {{{port}}}]")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"model_compare: wrapper constraints in {arguments.out}, reference arrivals "
          + ", ".join(f"{direction} {clock} {side} {value:.3f} ps" for (direction, clock, side), value
                      in sorted(latencies.items())))


# Table
def interface(port):
    for prefix, name in (("ingress_", "ingress"), ("egress_", "egress"), ("apb_", "APB"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    return {"rst_n": "reset", "presetn": "reset"}.get(port, "test")


def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def model_arc(path, direction, check, instance):
    if direction == "input":
        if path["library"] is None:
            raise Unparsed(f"model path from {path['start']} has no library check")
        return -path["library"] if check == "setup" else path["library"]
    pins = [increment for pin, cell, increment, time in path["pins"] if pin.startswith(f"{instance}/")
            and increment is not None and not pin.endswith(("/clk", "/pclk"))]
    if len(pins) != 1:
        raise Unparsed(f"model path to {path['end']} has {len(pins)} arcs through the model")
    return pins[0]


ARC_NAMES = {("input", "setup"): "setup", ("input", "hold"): "hold", ("output", "setup"): "clock-to-output max",
             ("output", "hold"): "clock-to-output min"}


def compare(block, model, periods, faults):
    rows = []
    mode, corner = block["meta"][1], block["meta"][0]
    if set(block["ports"]) != set(model["ports"]):
        faults.append(f"{mode} {corner}: ports differ between block and model: "
                      f"{sorted(set(block['ports']) ^ set(model['ports']))[:6]}")
    for port in sorted(set(block["ports"]) & set(model["ports"])):
        direction = block["ports"][port]["direction"]
        for check in ("setup", "hold"):
            block_paths = block["ports"][port][check]
            model_paths = model["ports"][port][check]
            if block_paths is None or model_paths is None:
                faults.append(f"{mode} {corner}: {port} {check} not reported")
                continue
            ours, theirs = worst(model_paths["paths"]), worst(block_paths["paths"])
            messages = [f"block: {text}" for text in block_paths["messages"]] \
                + [f"model: {text}" for text in model_paths["messages"]]
            row = {"mode": mode, "corner": corner, "port": port, "interface": interface(port),
                   "arc": ARC_NAMES[(direction, check)], "model": None, "block": None, "difference": None,
                   "model_slack": ours["slack"] if ours else None, "block_slack": theirs["slack"] if theirs else None,
                   "crpr": theirs["crpr"] if theirs else None, "kind": "", "verdict": "", "messages": messages,
                   "paths": {side: [(path["launch"], path["capture"], path["slack"]) for path in found["paths"]]
                             for side, found in (("block", block_paths), ("model", model_paths))},
                   "check": check}
            if not ours and not theirs:
                continue
            if theirs and not ours:
                faults.append(f"{mode} {corner}: sign-off times {port} {check}, the model has no arc for it")
                row["verdict"] = "no arc in the model"
                rows.append(row)
                continue
            row["model"] = model_arc(ours, direction, check, "block")
            if not theirs:
                row["verdict"] = "no check in the block"
                row["kind"] = "model only"
                rows.append(row)
                continue
            if theirs["path_delay"] is not None:
                row["kind"] = f"{'max' if check == 'setup' else 'min'}_delay {theirs['path_delay']:.0f} in the block"
            elif theirs["group"] != ours["group"]:
                row["kind"] = f"block {theirs['group']}, model {ours['group']}"
            # Same budget on both sides: the external arrival of an input, the required time of an output
            if theirs["path_delay"] is None:
                if direction == "input":
                    if theirs["input_external"] is None or ours["input_external"] is None \
                            or abs(theirs["input_external"] - ours["input_external"]) > ROUNDING_PS:
                        faults.append(f"{mode} {corner}: {port} {check} arrives at {theirs['input_external']} ps in the "
                                      f"block and {ours['input_external']} ps at the model")
                else:
                    expected = theirs["required"] - theirs["crpr"]
                    if abs(expected - ours["required"]) > ROUNDING_PS:
                        faults.append(f"{mode} {corner}: {port} {check} is required at {expected:.3f} ps without "
                                      f"pessimism removal in the block and {ours['required']:.3f} ps at the model")
            gain = ours["slack"] - theirs["slack"]
            row["block"] = row["model"] - gain if (direction, check) == ("output", "hold") else row["model"] + gain
            row["difference"] = row["model"] - row["block"]
            row["verdict"] = "equal" if abs(gain) < EQUAL_PS else ("looser" if gain > 0 else "tighter")
            rows.append(row)
    for clock, period in sorted(block["min_period"].items()):
        if clock not in periods:
            faults.append(f"{mode} {corner}: the model has no minimum period of {clock}")
            continue
        difference = periods[clock] - period
        rows.append({"mode": mode, "corner": corner, "port": clock, "interface": "clock", "arc": "minimum period",
                     "model": periods[clock], "block": period, "difference": difference, "model_slack": None,
                     "block_slack": None, "crpr": None, "kind": "", "messages": [], "paths": {}, "check": "",
                     "verdict": "equal" if abs(difference) < EQUAL_PS else ("tighter" if difference > 0 else "looser")})
    return rows


def signoff_agreement(path, block, budgets, faults):
    """Sign-off's own worst slack at each output port, and its reference registers, against the block session's."""
    mode, corner = block["meta"][1], block["meta"][0]
    slacks, nearest = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and len(fields) == 7 and fields[3] == "1":
            key = (fields[5], "setup" if fields[1] == "max" else "hold")
            slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]) * 1000)
        elif fields[0] == "nearest" and len(fields) == 2:
            clock, pin = fields[1].split(",", 1)
            nearest[clock] = pin
    if not slacks or not nearest:
        faults.append(f"{mode} {corner}: no port slacks or reference registers in {path}")
        return 0
    ours = {reference for direction in budgets for (clock, value, reference) in budgets[direction].values() if reference}
    if ours != set(nearest.values()):
        faults.append(f"{mode} {corner}: reference registers {sorted(ours)} differ from sign-off's {sorted(nearest.values())}")
    compared = 0
    for port, entry in block["ports"].items():
        if entry["direction"] != "output":
            continue
        for check in ("setup", "hold"):
            path_slack = worst(entry[check]["paths"])
            theirs = slacks.get((port, check))
            if (path_slack is None) != (theirs is None):
                faults.append(f"{mode} {corner}: {port} {check} is timed on one side only against sign-off")
            elif theirs is not None:
                compared += 1
                if abs(path_slack["slack"] - theirs) > ROUNDING_PS:
                    faults.append(f"{mode} {corner}: {port} {check} slack {path_slack['slack']:.3f} ps, sign-off "
                                  f"{theirs:.3f} ps")
    return compared


def exception_key(tcl, command, words):
    """(command, flags, from, to, left out) of an exception, its objects as sorted (kind, name) pairs."""
    flags, ends, at = [], {"-from": (), "-to": (), "-through": (), "": ()}, 0
    while at < len(words):
        word = words[at]
        if word in ends and word:
            ends[word] = tuple(sorted(objects(tcl, words[at + 1])))
            at += 2
            continue
        if word.startswith("-"):
            flags.append(word)
        elif objects(tcl, word):
            ends[""] = tuple(sorted(objects(tcl, word)))
        else:
            flags.append(word)
        at += 1
    return (command, tuple(flags), ends["-from"] + ends[""], ends["-to"], bool(ends["-to"] or ends["-through"]))


def describe(key):
    command, flags, start, end, left_out = key

    def names(found):
        listed = [name for kind, name in found]
        return listed[0] if len(listed) == 1 else f"{listed[0]} and {len(listed) - 1} more"
    text = " ".join([command, *flags])
    if start:
        text += f" -from {names(start)}" if command != "set_case_analysis" else f" {names(start)}"
    if end:
        text += f" -to {names(end)}"
    return text


def touched(key, rows):
    """What an exception reaches: the arcs of its ports, or the port paths between its clocks, with the least slack
    of the model and of the block among them."""
    command, flags, start, end, left_out = key
    checks = {"-setup": {"setup"}, "-hold": {"hold"}}
    wanted = set().union(*(checks[flag] for flag in flags if flag in checks)) \
        or {"set_max_delay": {"setup"}, "set_min_delay": {"hold"}}.get(command, {"setup", "hold"})
    ports = {name for kind, name in start + end if kind == "port"}
    clocks = ({name for kind, name in start if kind == "clock"}, {name for kind, name in end if kind == "clock"})
    found = {}
    for row in rows:
        if row["arc"] == "minimum period" or row["check"] not in wanted:
            continue
        if ports:
            if row["port"] in ports:
                found.setdefault((row["arc"], row["port"]), []).append((row["model_slack"], row["block_slack"]))
        elif clocks[0] or clocks[1]:
            slacks = {side: [slack for launch, capture, slack in row["paths"][side]
                             if (not clocks[0] or launch in clocks[0]) and (not clocks[1] or capture in clocks[1])]
                      for side in ("model", "block")}
            if slacks["model"] or slacks["block"]:
                found.setdefault((row["arc"], row["port"]), []).append(
                    (min(slacks["model"], default=None), min(slacks["block"], default=None)))
    if not found:
        return ["no port arc or check in either" if ports else "no port path between these clocks"]
    summary = []
    for arc in sorted({arc for arc, port in found}):
        hits = {port: values for (name, port), values in found.items() if name == arc}
        groups = {port: [port] for port in hits} if len(hits) <= 3 else {f"{len(hits)} ports": list(hits)}
        for label, members in groups.items():
            model = [ours for port in members for ours, theirs in hits[port] if ours is not None]
            block = [theirs for port in members for ours, theirs in hits[port] if theirs is not None]
            summary.append(f"{label} {arc}: slack model {figure(min(model, default=None))}, block "
                           f"{figure(min(block, default=None))}")
    return summary


def figure(value):
    if value is None:
        return "none"
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def table(arguments):
    faults, rows, exceptions = [], [], {}
    for session in arguments.session:
        mode, corner, block_path, model_path, constraints_path, library, facts = session.split(",")
        try:
            tcl, recorded = read_constraints(constraints_path)
            budgets = port_budgets(tcl, recorded)
            block = read_report(block_path)
            model = read_report(model_path)
            if block["meta"] != (corner, mode, "block") or model["meta"] != (corner, mode, "model"):
                raise Unparsed(f"{block_path} and {model_path} are not the block and model of {mode} {corner}")
            if block["parasitics"] is None:
                raise Unparsed(f"{block_path} names no parasitics")
            periods = model_min_periods(library, sorted(block["min_period"]))
            reference_latencies(block, budgets)
            rows += compare(block, model, periods, faults)
            agreed = signoff_agreement(facts, block, budgets, faults)
            print(f"model_compare: {mode} {corner}: {agreed} output checks equal sign-off's own slacks; libraries "
                  f"from sign-off's run: {' '.join(block['liberty']) or 'none'}")
        except (Unparsed, OSError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        for command, words in recorded:
            if command in EXCEPTIONS:
                exceptions.setdefault((mode, corner), {}).setdefault(exception_key(tcl, command, words), None)
    columns = ("mode", "corner", "port", "interface", "arc", "model", "block", "difference", "verdict", "model_slack",
               "block_slack", "crpr", "kind", "messages")
    with open(arguments.out, "w") as writing:
        writing.write("# Written by flow/model_compare.py; ps. model and block: the arc, block being the arc that gives "
                      "sign-off's slack; difference = model - block\n")
        writing.write("\t".join(columns) + "\n")
        for row in rows:
            writing.write("\t".join(figure(row[key]) if key in ("model", "block", "difference", "model_slack",
                                                                   "block_slack", "crpr")
                                    else "; ".join(row[key]) if key == "messages" else row[key]
                                    for key in columns) + "\n")
    with open(arguments.exceptions, "w") as writing:
        writing.write("# Written by flow/model_compare.py: each exception of the block's constraints, whether the model "
                      "sessions leave it out (it has -to or -through), the port arcs that it touches and the "
                      "least slack of the model and of the block among them (ps), none where one side has no check\n")
        for (mode, corner), found in sorted(exceptions.items()):
            for key in found:
                writing.write("\t".join([mode, corner, "left out" if key[4] else "read", describe(key)] + touched(
                    key, [row for row in rows if (row["mode"], row["corner"]) == (mode, corner)])) + "\n")

    # Summary: the chosen ports, then the largest difference of each interface, arc and corner
    chosen = [row for row in rows if row["port"] in arguments.ports or row["interface"] == "clock"]
    largest = {}
    for row in rows:
        if row["difference"] is None:
            continue
        key = (row["mode"], row["interface"], row["arc"], row["corner"])
        if key not in largest or abs(row["difference"]) > abs(largest[key]["difference"]):
            largest[key] = row
    print(f"{'mode':<6}{'port':<18}{'arc':<22}{'corner':<7}{'model':>9}{'block':>9}{'diff':>8}  model is")
    for row in chosen:
        print(f"{row['mode']:<6}{row['port']:<18}{row['arc']:<22}{row['corner']:<7}{figure(row['model']):>9}"
              f"{figure(row['block']):>9}{figure(row['difference']):>8}  {row['verdict']}")
    print("largest difference of each interface, arc and corner:")
    for key in sorted(largest):
        row = largest[key]
        print(f"{row['mode']:<6}{row['port']:<18}{row['arc']:<22}{row['corner']:<7}{figure(row['model']):>9}"
              f"{figure(row['block']):>9}{figure(row['difference']):>8}  {row['verdict']}"
              + (f"  ({row['kind']})" if row["kind"] else ""))
    one_sided = [row for row in rows if row["model"] is None or row["block"] is None]
    for row in one_sided:
        print(f"one-sided: {row['mode']} {row['corner']} {row['port']} {row['arc']}: {row['verdict']}")
    counts = {verdict: sum(row["verdict"] == verdict for row in rows) for verdict in ("equal", "tighter", "looser")}
    print(f"model_compare: {len(rows)} rows, " + ", ".join(f"{count} {verdict}" for verdict, count in counts.items())
          + f", {len(one_sided)} one-sided; table in {arguments.out}")
    if faults:
        for fault in faults[:20]:
            print(f"model_compare fault: {fault}")
        fail(f"{len(faults)} faults")
    print("model_compare PASS")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--top", required=True)
wrapper.add_argument("--out", required=True)
constraints = commands.add_parser("constraints")
constraints.add_argument("--constraints", required=True)
constraints.add_argument("--block", required=True)
constraints.add_argument("--out", required=True)
summary = commands.add_parser("table")
summary.add_argument("--session", action="append", required=True,
                     help="MODE,CORNER,BLOCK,MODEL,SDC,LIB,FACTS: the reports, the block's SDC, the model and sign-off's "
                          "timing facts of the mode and corner")
summary.add_argument("--ports", nargs="+", required=True)
summary.add_argument("--out", required=True)
summary.add_argument("--exceptions", required=True)
arguments = parser.parse_args()
{"wrapper": write_wrapper, "constraints": write_wrapper_constraints, "table": table}[arguments.command](arguments)
