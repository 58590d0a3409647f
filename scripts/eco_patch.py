#!/usr/bin/env python3
"""Cells and connections that a functional change needs on the release layout, from two syntheses."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import attribute, groups, read_text, strip_comments, top_level, translate  # noqa: E402
from netlist_reader import Netlist  # noqa: E402

# random patterns for each cone input; an endpoint whose patterns differ between the two syntheses changed.
# Each pattern position takes one mode for every bus at once, so that compares of several small fields
# with constants are met: uniform bits, all zeros, all ones, or random low bits over zeros or ones.
PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1
LOW_BITS = 3
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

FLOP = re.compile(r"^(S?DFF\w*|SDF\w*)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7")
MACRO = re.compile(r"^fakeram")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK"}

# plain flops of the synthesis and the scan flops that the layout swaps in for them
SCAN_MASTER = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                way = "output" if words[1] == "OUTPUT" else "input"
                directions[macro][pin] = way
                directions[macro][pin.split("[")[0]] = way
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def register(name):
    return SUFFIX.sub("", name)


def liberty_functions(paths, cells):
    """Each output pin's function of the given cells, as Python over the input pins' patterns."""
    functions = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for name, body in groups(text, "cell"):
            if name not in cells or name in functions:
                continue
            outputs = {}
            for pin, pin_body in groups(body, "pin"):
                own = top_level(pin_body)
                if attribute(own, "direction") == "output" and attribute(own, "function"):
                    names = {}
                    expression = translate(attribute(own, "function"), names)
                    expression = expression.replace("1'b0", "ZERO").replace("1'b1", "MASK")
                    expression = re.sub(r"\b(?!MASK\b|ZERO\b)([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
                    outputs[pin] = eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK, "ZERO": 0})
            functions[name] = outputs
    return functions


class Cones:
    """Random-pattern values of nets, with the same patterns on equally named cone inputs of both netlists."""

    def __init__(self, functions):
        self.functions = functions
        modes = random.Random("modes")
        self.masks = {mode: 0 for mode in ("uniform", "zeros", "ones", "low", "high")}
        for position in range(PATTERN_BITS):
            self.masks[modes.choice(list(self.masks))] |= 1 << position

    def pattern(self, key):
        name = key[-1] if key[0] in ("port", "instance") else key[1]
        match = BUS_BIT.match(name)
        bit = int(match.group(2)) if match else 0
        bits = random.Random(repr(key)).getrandbits(PATTERN_BITS)
        masks = self.masks
        value = (bits & masks["uniform"]) | masks["ones"]
        if bit < LOW_BITS:
            value |= bits & (masks["low"] | masks["high"])
        else:
            value |= masks["high"]
        return value

    def value(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, inputs = self.leaf_or_gate(netlist, current)
            if inputs is None:
                if key[0] == "tie" or key[0] == "constant":
                    memo[current] = MASK if key[1] in ("HI", "1'b1") else 0
                else:
                    memo[current] = self.pattern(key)
                stack.pop()
                continue
            missing = [each for _, each in inputs if each not in memo]
            if missing:
                stack.extend(missing)
                continue
            name, pin = netlist.drivers[current]
            cell = netlist.cells[name]
            values = {each_pin: memo[each] for each_pin, each in inputs}
            if cell == "assign":
                memo[current] = values["A"]
            else:
                memo[current] = self.functions[cell][pin](values)
            stack.pop()
        return memo[net]

    def reads(self, netlist, net, leaves, memo):
        """Whether the net's cone reads any of the given leaf keys."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, inputs = self.leaf_or_gate(netlist, current)
            if inputs is None:
                memo[current] = key in leaves
                stack.pop()
                continue
            missing = [each for _, each in inputs if each not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo[each] for _, each in inputs)
            stack.pop()
        return memo[net]

    def leaf_or_gate(self, netlist, net):
        """The net's leaf key and None, or the driving gate's key and its inputs as (pin, net)."""
        if "'" in net:
            return ("constant", net), None
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), None
        name, pin = driver
        if name is None:
            return ("port", pin), None
        cell = netlist.cells[name]
        if FLOP.match(cell):
            return ("register", register(name), pin), None
        if MACRO.match(cell) or CLOCK_GATE.match(cell):
            return ("instance", name, pin), None
        if TIE.match(cell):
            return ("tie", TIE.match(cell).group(1)), None
        inputs = sorted((each, other) for each, other in netlist.pins[name].items()
                        if each != pin and netlist.directions.get(cell, {}).get(each) == "input" and other)
        return (cell, pin), inputs


def endpoints(netlist):
    """Every input of a register, memory or clock gate, and every output port, by a name both netlists share."""
    found = {}
    for name, cell in netlist.cells.items():
        if cell == "assign":
            continue
        if FLOP.match(cell):
            owner = ("register", register(name))
        elif MACRO.match(cell) or CLOCK_GATE.match(cell):
            owner = ("instance", name)
        else:
            continue
        for pin, net in netlist.pins[name].items():
            if pin in CLOCK_PINS or netlist.directions.get(cell, {}).get(pin.split("[")[0]) != "input":
                continue
            found[owner + (pin,)] = net
    for net, loads in netlist.loads.items():
        for name, pin in loads:
            if name is None:
                found[("port", pin)] = net
    return found


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="synthesis of the released RTL")
    parser.add_argument("patched", help="synthesis of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEFs, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty, for the cells' functions")
    parser.add_argument("--output", required=True, help="Tcl lists for the layout's ECO stage")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    directions = lef_directions(args.lef)
    release = Netlist(args.release, [], directions=directions)
    patched = Netlist(args.patched, [], directions=directions)

    # registers by name, with the synthesis's suffix taken off
    release_registers = {register(name): name for name, cell in release.cells.items() if FLOP.match(cell)}
    patched_registers = {register(name): name for name, cell in patched.cells.items() if FLOP.match(cell)}
    removed = sorted(set(release_registers) - set(patched_registers))
    if removed:
        sys.exit(f"registers of the release missing from the patched synthesis: {', '.join(removed[:10])}")
    added = sorted(set(patched_registers) - set(release_registers))

    # endpoints whose cone changed, and those of the new registers
    used = set(release.cells.values()) | set(patched.cells.values())
    cones = Cones(liberty_functions(args.liberty, used))
    release_memo, patched_memo = {}, {}
    release_ends = endpoints(release)
    patched_ends = endpoints(patched)
    new_outputs = {("register", base, "QN") for base in added}
    reads_memo = {}
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key[0] == "register" and key[1] in added:
            changed.append(key)
            continue
        if key not in release_ends:
            sys.exit(f"endpoint {' '.join(key)} of the patched synthesis is not in the release")
        if cones.reads(patched, net, new_outputs, reads_memo):
            changed.append(key)
        elif cones.value(patched, net, patched_memo) != cones.value(release, release_ends[key], release_memo):
            changed.append(key)

    # the gates of those cones, back to registers, ports, memories, clock gates and ties
    gates = {}
    leaves = {}
    stack = [patched_ends[key] for key in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key, inputs = cones.leaf_or_gate(patched, net)
        if inputs is None:
            leaves[net] = key
            continue
        name, _ = patched.drivers[net]
        gates[name] = patched.cells[name]
        stack.extend(each for _, each in inputs)

    def reference(net):
        if net in leaves:
            key = leaves[net]
            if key[0] == "register" and key[1] in added:
                return tcl_list(["new", tcl_word(args.prefix + net)])
            if key[0] == "register":
                return tcl_list(["register", tcl_word(key[1]), key[2]])
            if key[0] == "port":
                return tcl_list(["port", tcl_word(key[1])])
            if key[0] == "instance":
                return tcl_list(["instance", tcl_word(key[1]), key[2]])
            if key[0] == "tie":
                return tcl_list(["tie", key[1]])
            sys.exit(f"net {net} of a changed cone is {' '.join(map(str, key))}")
        return tcl_list(["new", tcl_word(args.prefix + net)])

    lines = [f"# generated by scripts/eco_patch.py from {args.release} and {args.patched}"]

    # new registers: the scan twin of the synthesized flop, and the registers of the same clock net
    lines.append("set eco_registers {")
    for base in added:
        name = patched_registers[base]
        cell = patched.cells[name]
        match = re.match(r"^(DFFHQNx\d)_ASAP7_75t_(\w+)$", cell)
        if not match:
            sys.exit(f"new register {name} is a {cell}, which has no scan twin here")
        master = f"{SCAN_MASTER[match.group(1)]}_ASAP7_75t_{match.group(2)}"
        pins = patched.pins[name]
        clock = pins["CLK"]
        same_clock = sorted(register(other) for other, pin in patched.loads.get(clock, [])
                            if other in patched.cells and FLOP.match(patched.cells[other])
                            and register(other) in release_registers and pin == "CLK")
        if not same_clock:
            sys.exit(f"new register {name} shares its clock net {clock} with no register of the release")
        lines.append("  " + tcl_list([tcl_word(name), master, reference(pins["D"]),
                                      tcl_list(["new", tcl_word(args.prefix + pins["QN"])]),
                                      tcl_list([tcl_word(each) for each in same_clock])]))
    lines.append("}")

    # new gates
    lines.append("set eco_gates {")
    for name in sorted(gates):
        cell = gates[name]
        connections = []
        for pin, net in sorted(patched.pins[name].items()):
            if not net:
                continue
            if patched.directions.get(cell, {}).get(pin) == "output":
                connections += [pin, tcl_list(["new", tcl_word(args.prefix + net)])]
            else:
                connections += [pin, reference(net)]
        lines.append("  " + tcl_list([tcl_word(args.prefix + name), cell, tcl_list(connections)]))
    lines.append("}")

    # existing endpoints that take a new cone
    lines.append("set eco_endpoints {")
    for key in changed:
        if key[0] == "register" and key[1] in added:
            continue
        lines.append("  " + tcl_list([key[0], *(tcl_word(part) for part in key[1:]), reference(patched_ends[key])]))
    lines.append("}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    existing = [key for key in changed if not (key[0] == "register" and key[1] in added)]
    print(f"eco patch: {len(added)} new registers, {len(existing)} changed endpoints, {len(gates)} gates")
    for key in existing:
        print("  changed " + " ".join(key))


if __name__ == "__main__":
    main()
