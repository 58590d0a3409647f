"""A flat gate netlist as written by the layout tool: ports, instances and the pins on each net."""

import re
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
MODULE_PORTS = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)

BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"^INV\w*_ASAP7")


def plain(name):
    """A name without Verilog's escape, as the RTL's hierarchy would spell it."""
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def read_directions(models):
    """Pin directions of each cell, from model files with ANSI port lists."""
    directions = {}
    for path in models:
        for match in MODULE_PORTS.finditer(Path(path).read_text()):
            ports = "\n" + match.group(2).replace(",", "\n")
            directions[match.group(1)] = {pin: way for way, pin in DECLARATION.findall(ports)}
    return directions


def connection_bits(pin, net):
    """(pin bit, net) pairs of a connection, a concatenation taken most significant first."""
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [plain(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


class Netlist:
    def __init__(self, path, models, directions=None):
        text = Path(path).read_text()
        header = MODULE_PORTS.search(text)
        if not header:
            raise ValueError(f"{path} holds no module")
        self.top = header.group(1)
        body = text[header.end():text.rfind("endmodule")]
        self.directions = read_directions(models) if directions is None else directions

        self.ports = {}
        for way, high, low, name in PORT.findall(body):
            self.ports[plain(name)] = (way, int(high) if high else None, int(low) if low else None)

        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(connections):
                pins.update(connection_bits(pin, net if net.startswith("{") else plain(net)))
            self.cells[name] = cell
            self.pins[name] = pins
            ways = self.directions.get(cell, {})
            for pin, net in pins.items():
                if not net or "'" in net:
                    continue
                if ways.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # an assignment joins two nets as a buffer would
        for target, value in ASSIGN.findall(body):
            name = f"assign {plain(target)}"
            self.cells[name] = "assign"
            self.pins[name] = {"A": plain(value), "Y": plain(target)}
            self.drivers[plain(target)] = (name, "Y")
            self.loads[plain(value)].append((name, "A"))

        for name, (way, high, low) in self.ports.items():
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if way == "input":
                    self.drivers[bit] = (None, bit)
                else:
                    self.loads[bit].append((None, bit))

    def instances(self, pattern):
        return sorted(name for name, cell in self.cells.items() if re.search(pattern, cell))

    def is_buffer(self, name):
        cell = self.cells.get(name, "")
        return cell == "assign" or bool(BUFFERS.match(cell))

    def is_inverter(self, name):
        return bool(INVERTERS.match(self.cells.get(name, "")))

    def source(self, net):
        """The driver of a net behind any buffers and inverters: (instance or None for a port, pin, inversions)."""
        inversions = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            if name is not None and (self.is_buffer(name) or self.is_inverter(name)):
                inversions ^= self.is_inverter(name)
                net = self.pins[name].get("A")
                continue
            return name, pin, inversions
        return None, None, inversions

    def reached(self, net, stop=()):
        """Every load behind buffers and inverters but those in stop: (instance or None for a port, pin, inversions)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                through = name is not None and name not in stop and pin == "A"
                if through and (self.is_buffer(name) or self.is_inverter(name)):
                    output = self.pins[name].get("Y")
                    if output:
                        stack.append((output, inversions ^ self.is_inverter(name)))
                else:
                    found.append((name, pin, inversions))
        return found
