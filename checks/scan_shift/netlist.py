"""Reads a flat gate-level netlist as the layout stages write it: cell instances with named pin connections and
assign statements."""
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}

    def instances(self, pattern):
        expression = re.compile(pattern)
        return [name for name, master in self.cells.items() if expression.match(master)]

    def clock_root(self, net, depth=64):
        """Port at the root of a clock net, through buffers, inverters and clock gates"""
        for _ in range(depth):
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            master = self.cells[name]
            pins = self.pins[name]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pins.get("A")
            else:
                return None
            if net is None:
                return None
        return None
