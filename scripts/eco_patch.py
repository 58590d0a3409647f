#!/usr/bin/env python3
"""Cells and connections that a functional change needs on the release layout, from two syntheses."""

import argparse
import itertools
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import attribute, groups, read_text, strip_comments, top_level, translate  # noqa: E402
from netlist_reader import Netlist  # noqa: E402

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
                    outputs[pin] = eval(f"lambda v: ({expression}) & MASK", {"MASK": 1, "ZERO": 0})
            functions[name] = outputs
    return functions


class Cones:
    """Leaves and gates of input cones, in the terms that both netlists share."""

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


def truth_table(function, inputs):
    """The on-set rows of a gate for a BLIF .names block."""
    rows = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        if function(dict(zip(inputs, values))):
            rows.append("".join(map(str, values)) + " 1")
    return rows


def leaf_name(key):
    return "in:" + ":".join(str(part) for part in key)


def write_miter(path, cones, functions, release, patched, release_ends, patched_ends, common):
    """One combinational BLIF of both netlists, registers cut, with an output per shared endpoint that is
    the exclusive or of the two."""
    inputs = set()
    body = []
    for side, netlist in (("r", release), ("p", patched)):
        for net in sorted(set(netlist.drivers) | set(netlist.loads)):
            key, gate_inputs = cones.leaf_or_gate(netlist, net)
            name = f"{side}:{net}"
            if gate_inputs is None:
                if key[0] in ("tie", "constant"):
                    body.append(f".names {name}" + ("\n1" if key[1] in ("HI", "1'b1") else ""))
                elif key[0] == "undriven":
                    body.append(f".names {name}")
                else:
                    inputs.add(leaf_name(key))
                    body.append(f".names {leaf_name(key)} {name}\n1 1")
                continue
            driver, pin = netlist.drivers[net]
            cell = netlist.cells[driver]
            sources = " ".join(f"{side}:{other}" for _, other in gate_inputs)
            if cell == "assign":
                body.append(f".names {sources} {name}\n1 1")
                continue
            rows = truth_table(functions[cell][pin], [each for each, _ in gate_inputs])
            body.append(f".names {sources} {name}" + "".join("\n" + row for row in rows))
    outputs = []
    for index, key in enumerate(common):
        output = f"out{index}"
        outputs.append(output)
        body.append(f".names r:{release_ends[key]} p:{patched_ends[key]} {output}\n10 1\n01 1")
    text = [".model miter", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(outputs)]
    Path(path).write_text("\n".join(text + body + [".end"]) + "\n")
    return outputs


def differing_outputs(miter, reduced, abc):
    """Outputs of the miter that are not proved constant zero after functional reduction."""
    result = subprocess.run([abc, "-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {reduced}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not Path(reduced).exists():
        sys.exit(f"the miter could not be reduced:\n{result.stdout}\n{result.stderr}")
    zero = set()
    lines = Path(reduced).read_text().replace("\\\n", " ").splitlines()
    for at, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == ".names":
            following = lines[at + 1].strip() if at + 1 < len(lines) else ""
            if following in ("", "0") or following.startswith("."):
                zero.add(words[1])
    return zero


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
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves the unchanged endpoints")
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

    # endpoints of the new registers, and those whose function the miter of the two syntheses does not
    # prove unchanged
    used = set(release.cells.values()) | set(patched.cells.values())
    functions = liberty_functions(args.liberty, used)
    cones = Cones()
    release_ends = endpoints(release)
    patched_ends = endpoints(patched)
    changed = []
    common = []
    for key in sorted(patched_ends):
        if key[0] == "register" and key[1] in added:
            changed.append(key)
        elif key not in release_ends:
            sys.exit(f"endpoint {' '.join(key)} of the patched synthesis is not in the release")
        else:
            common.append(key)
    with tempfile.TemporaryDirectory() as scratch:
        miter = Path(scratch) / "miter.blif"
        outputs = write_miter(miter, cones, functions, release, patched, release_ends, patched_ends, common)
        zero = differing_outputs(miter, Path(scratch) / "reduced.blif", args.abc)
    changed += [key for key, output in zip(common, outputs) if output not in zero]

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
