#!/usr/bin/env python3
"""A functional change made of spare cells: the layout's signals that it joins, and the spares that it takes.

points: finds each input and output of the change module in the layout netlist, a function by exhaustive
        simulation over the registers that it reads.
bind:   binds each gate of the change, as synthesized onto the spare types, to the nearest free spare of
        its type, and writes the rewiring for the layout stage with a table of the binding.
"""

import argparse
import glob
import math
import random
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import attribute, groups, read_text, strip_comments, top_level, translate  # noqa: E402
from netlist_reader import Netlist  # noqa: E402

REGISTER = re.compile(r"^(S?DFF|SDF|ASYNC)\w*_ASAP7")
# cells with a state or a clock output, whose outputs are leaves here
STATEFUL = re.compile(r"^(S?DFF|SDF|ASYNC|ICG|DHL|DLL|fakeram)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]*?_(_\d+)?$")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SUPPORT_LIMIT = 24
SIFT_PATTERNS = 256


def register_name(instance):
    return SUFFIX.sub("", instance)


def read_cells(liberty_paths, lef_paths, wanted):
    """Pin directions of every cell, and for the wanted ones each output's function over n-bit words."""
    directions = {}
    functions = {}
    for path in liberty_paths:
        text = strip_comments(read_text(path))
        for name, body in groups(text, "cell"):
            if name in directions:
                continue
            directions[name] = {}
            outputs = {}
            for pin, pin_body in groups(body, "pin"):
                own = top_level(pin_body)
                way = attribute(own, "direction")
                directions[name][pin] = way
                if name in wanted and way == "output" and attribute(own, "function"):
                    expression = translate(attribute(own, "function"), {})
                    expression = expression.replace("1'b0", "ZERO").replace("1'b1", "MASK")
                    expression = re.sub(r"\b(?!MASK\b|ZERO\b)([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']",
                                        expression)
                    outputs[pin] = compile(f"({expression}) & MASK", name, "eval")
            functions[name] = outputs
    for path in lef_paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, way in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body):
                pins[pin] = "output" if way == "OUTPUT" else "input"
                pins[pin.split("[")[0]] = pins[pin]
    return directions, functions


def registers_of(netlist):
    """Register instances by name without the synthesis's suffix."""
    found = defaultdict(list)
    for instance, cell in netlist.cells.items():
        if REGISTER.match(cell):
            found[register_name(instance)].append(instance)
    return found


class Cone:
    """Values of the nets built from a set of registers alone, as bit-parallel words: every pattern of the
    named registers, or the words given for each."""

    def __init__(self, netlist, directions, functions, registers, names, words=None, size=None):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.names = names
        if words is None:
            self.size = 1 << len(names)
            self.state = exhaustive_words(names)
        else:
            self.size = size
            self.state = words
        self.mask = (1 << self.size) - 1
        self.values = {}
        for name in names:
            for instance in registers[name]:
                for pin, net in netlist.pins[instance].items():
                    if pin == "QN":
                        self.values[net] = ~self.state[name] & self.mask
                    elif pin == "Q":
                        self.values[net] = self.state[name]

    def value(self, net):
        """The net's values, or None where it reads anything but these registers."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] is None:
                self.values[current] = None
                stack.pop()
                continue
            instance, pin = driver
            cell = self.netlist.cells[instance]
            if cell == "assign":
                inputs = {"A": self.netlist.pins[instance]["A"]}
            elif not STATEFUL.match(cell) and pin in self.functions.get(cell, {}):
                inputs = {each: other for each, other in self.netlist.pins[instance].items()
                          if self.directions[cell].get(each) == "input" and other}
            else:
                self.values[current] = None
                stack.pop()
                continue
            waiting = [other for other in inputs.values() if other not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if any(self.values[other] is None for other in inputs.values()):
                self.values[current] = None
            elif cell == "assign":
                self.values[current] = self.values[inputs["A"]]
            else:
                words = {each: self.values[other] for each, other in inputs.items()}
                self.values[current] = eval(self.functions[cell][pin], {"MASK": self.mask, "ZERO": 0, "v": words})
        return self.values[net]


def exhaustive_words(names):
    """For each name, its bit in every pattern of all the names, pattern n in bit n of the word."""
    size = 1 << len(names)
    words = {}
    for position, name in enumerate(names):
        period = 1 << position
        pattern = ((1 << period) - 1) << period
        word = 0
        for start in range(0, size, 2 * period):
            word |= pattern << start
        words[name] = word
    return words


def target_function(text):
    """The registers that a function reads, and a way to evaluate it over a cone."""
    names = []

    def r(name):
        names.append(name)
        return 0

    def bits(name, width, low=0):
        for bit in range(low, low + width):
            names.append(f"{name}[{bit}]")
        return [0] * width

    def equals(word, value):
        return 0

    compiled = compile(" ".join(text.split()), "function", "eval")
    eval(compiled, {"r": r, "bits": bits, "equals": equals})
    ordered = list(dict.fromkeys(names))

    def evaluate(cone):
        def r_value(name):
            return cone.state[name]

        def bits_value(name, width, low=0):
            return [cone.state[f"{name}[{bit}]"] for bit in range(low, low + width)]

        def equals_value(word, value):
            result = cone.mask
            for bit, signal in enumerate(word):
                result &= signal if (value >> bit) & 1 else ~signal & cone.mask
            return result

        return eval(compiled, {"r": r_value, "bits": bits_value, "equals": equals_value}) & cone.mask

    return ordered, evaluate


def structural_leaves(netlist, directions, functions, memo, net):
    """The registers that a net's cone reads, or None past the limit or where it reads anything else."""
    if net in memo:
        return memo[net]
    memo[net] = None
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] is None:
        return None
    instance, pin = driver
    cell = netlist.cells[instance]
    if REGISTER.match(cell) and pin in ("Q", "QN"):
        memo[net] = frozenset([register_name(instance)])
        return memo[net]
    if cell == "assign":
        inputs = [netlist.pins[instance]["A"]]
    elif not STATEFUL.match(cell) and pin in functions.get(cell, {}):
        inputs = [other for each, other in netlist.pins[instance].items()
                  if directions[cell].get(each) == "input" and other]
    else:
        return None
    leaves = frozenset()
    for other in inputs:
        found = structural_leaves(netlist, directions, functions, memo, other)
        if found is None:
            return None
        leaves |= found
        if len(leaves) > SUPPORT_LIMIT:
            return None
    memo[net] = leaves
    return leaves


def find_function(netlist, directions, functions, registers, name, text):
    """Nets equal to a function, proved by exhaustive simulation over every register that each one's cone
    reads, since a cone may read registers that its function does not depend on."""
    names, evaluate = target_function(text)
    missing = [each for each in names if each not in registers]
    if missing:
        raise SystemExit(f"{name}: register {missing[0]} is not in the netlist")
    wanted_leaves = frozenset(names)
    memo = {}
    candidates = []
    for net in sorted(netlist.drivers):
        leaves = structural_leaves(netlist, directions, functions, memo, net)
        if leaves is not None and wanted_leaves <= leaves:
            candidates.append((net, leaves))

    # a first sift on patterns half of which make the function true, the other registers at random
    own = Cone(netlist, directions, functions, registers, names)
    truth = evaluate(own)
    on = [index for index in range(own.size) if (truth >> index) & 1]
    off = [index for index in range(own.size) if not (truth >> index) & 1]
    if not on or not off:
        raise SystemExit(f"{name}: the function is constant")
    chooser = random.Random(name)
    rows = [chooser.choice(on) for _ in range(SIFT_PATTERNS // 2)] + [chooser.choice(off) for _ in range(SIFT_PATTERNS // 2)]
    others = sorted(set().union(*(leaves for _, leaves in candidates)) - wanted_leaves) if candidates else []
    words = {each: chooser.getrandbits(SIFT_PATTERNS) for each in others}
    for position, each in enumerate(names):
        words[each] = sum(((row >> position) & 1) << bit for bit, row in enumerate(rows))
    sift = Cone(netlist, directions, functions, registers, names + others, words, SIFT_PATTERNS)
    wanted = evaluate(sift)
    survivors = defaultdict(list)
    for net, leaves in candidates:
        if sift.value(net) == wanted:
            survivors[leaves].append(net)

    found = []
    largest = 0
    for leaves, nets in survivors.items():
        cone = Cone(netlist, directions, functions, registers, names + sorted(leaves - wanted_leaves))
        wanted = evaluate(cone)
        largest = max(largest, cone.size)
        found.extend(net for net in nets if cone.value(net) == wanted)
    if not found:
        raise SystemExit(f"{name}: no net of the layout has this function over {len(names)} registers")
    return sorted(found), len(names), largest


def locations(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    return {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, _, x, y in PLACED.findall(text)}


def top_metal(def_path):
    """The highest metal of each routed net's wiring in a DEF, as a number."""
    text = Path(def_path).read_text()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    tops = {}
    for entry in re.split(r"\n\s*-\s+", nets)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        layers = [int(layer) for layer in re.findall(r"\bM(\d)\b", entry)]
        tops[name] = max(layers, default=0)
    return tops


def net_centre(netlist, place, net):
    points = [place[instance] for instance, _ in netlist.loads.get(net, []) if instance in place]
    driver = netlist.drivers.get(net)
    if driver and driver[0] in place:
        points.append(place[driver[0]])
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def points_command(args):
    spec = tomllib.loads(Path(args.spec).read_text())
    text = Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))
    directions, functions = read_cells(args.liberty, args.lef, wanted=used)
    netlist = Netlist(args.netlist, [], directions)
    registers = registers_of(netlist)
    place = locations(args.def_file)
    tops = top_metal(args.def_file)

    def one_register(name):
        instances = registers.get(name, [])
        if len(instances) != 1:
            raise SystemExit(f"register {name}: {len(instances)} instances in the netlist")
        return instances[0]

    rows = []
    for way in ("input", "output"):
        for port, entry in spec.get(way, {}).items():
            if "next_state" in entry:
                instance = one_register(entry["next_state"])
                if way == "input":
                    net = netlist.pins[instance]["D"]
                    if tops.get(net, 0) > args.top_layer:
                        raise SystemExit(f"{port}: {net} is wired on M{tops[net]}, above M{args.top_layer}")
                    rows.append((way, port, "net", net, f"next state of {entry['next_state']}"))
                else:
                    rows.append((way, port, "pin", f"{instance} D", f"next state of {entry['next_state']}"))
            elif "register" in entry:
                instance = one_register(entry["register"])
                net = netlist.pins[instance][entry["pin"]]
                if tops.get(net, 0) > args.top_layer:
                    raise SystemExit(f"{port}: {net} is wired on M{tops[net]}, above M{args.top_layer}")
                rows.append((way, port, "net", net, f"{entry['pin']} of {entry['register']}"))
            elif "function" in entry:
                found, count, patterns = find_function(netlist, directions, functions, registers, port,
                                                       entry["function"])
                # a net wired above the change's top layer would move an upper mask when it is routed again
                low = [net for net in found if tops.get(net, 0) <= args.top_layer]
                if not low:
                    wired = ", ".join(f"{net} (M{tops.get(net, 0)})" for net in found)
                    raise SystemExit(f"{port}: every equal net is wired above M{args.top_layer}: {wired}")
                found = low
                # of equal nets, the one on the lowest metal whose pins lie nearest the registers that the
                # change rewrites
                ends = [place[one_register(each["next_state"])] for each in spec["output"].values()
                        if "next_state" in each]
                centre = (sum(x for x, _ in ends) / len(ends), sum(y for _, y in ends) / len(ends))
                best = min(found, key=lambda net: (tops.get(net, 0),
                                                   math.dist(net_centre(netlist, place, net) or centre, centre), net))
                rows.append((way, port, "net", best, f"function of {count} registers, up to {patterns} patterns, "
                                                     f"{len(found)} equal nets"))
            else:
                raise SystemExit(f"{port}: give next_state, register or function")
    with open(args.output, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
            print(f"{row[0]:6s} {row[1]:18s} {row[2]:4s} {row[3]:28s} {row[4]}")


def read_points(path):
    points = {}
    for line in Path(path).read_text().splitlines():
        way, port, kind, where, about = line.split("\t")
        points[port] = (way, kind, where, about)
    return points


def bind_command(args):
    directions, _ = read_cells(args.liberty, args.lef, wanted=set())
    patch = Netlist(args.patch, [], directions)
    layout = Netlist(args.netlist, [], directions)
    place = locations(args.def_file)
    points = read_points(args.points)

    spares = defaultdict(list)
    for line in Path(args.spares).read_text().splitlines()[1:]:
        instance, master, group, x, y = line.split()
        spares[master].append((instance, group, (float(x), float(y))))
    used = set(Path(args.used).read_text().split()) if args.used else set()

    # each gate's nets in the layout's terms: a point's net, or a new net of the change
    port_of = {}
    for port, (way, kind, where, _) in points.items():
        port_of[port] = (way, kind, where)
    gates = sorted(name for name, cell in patch.cells.items() if cell != "assign")
    for name, cell in patch.cells.items():
        if cell == "assign":
            raise SystemExit(f"the synthesized change joins {patch.pins[name]['Y']} to {patch.pins[name]['A']} "
                             "without a gate")
    if not gates:
        raise SystemExit(f"{args.patch}: no gates")

    def layout_net(net):
        if net in port_of and port_of[net][1] == "net":
            return ("net", port_of[net][2])
        return ("new", f"{args.prefix}{net}")

    estimate = {}
    for _ in range(len(gates) + 1):
        for gate in gates:
            points_near = []
            for pin, net in patch.pins[gate].items():
                kind, name = layout_net(net)
                if kind == "net":
                    # a gate that taps a net of the layout stands by its driver, so that the net gains a
                    # short branch and the gate's own output carries the distance
                    driver = layout.drivers.get(name)
                    centre = place.get(driver[0]) if driver and driver[0] else net_centre(layout, place, name)
                    if centre:
                        points_near.append(centre)
                elif net in port_of:
                    instance = port_of[net][2].split()[0]
                    points_near.append(place[instance])
                else:
                    points_near.extend(estimate[other] for other, _ in
                                       [patch.drivers.get(net, (None, None))] + patch.loads.get(net, [])
                                       if other in estimate and other != gate)
            if points_near:
                estimate[gate] = (sum(x for x, _ in points_near) / len(points_near),
                                  sum(y for _, y in points_near) / len(points_near))
    for gate in gates:
        if gate not in estimate:
            raise SystemExit(f"gate {gate} reaches no placed pin")

    # The gates behind an old next state lie on the registers' slowest paths, so they are bound first,
    # each near the old cone's driver and its register.
    critical = {}
    for port, (way, kind, where, about) in points.items():
        if way != "input" or not about.startswith("next state"):
            continue
        centre = net_centre(layout, place, where)
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for gate, _ in patch.loads.get(net, []):
                if gate in patch.cells and gate not in critical:
                    critical[gate] = centre
                    frontier.append(patch.pins[gate]["Y"])
    estimate.update(critical)

    binding = []
    for gate in sorted(gates, key=lambda gate: (gate not in critical, patch.cells[gate], gate)):
        cell = patch.cells[gate]
        free = [spare for spare in spares.get(cell, []) if spare[0] not in used]
        if not free:
            raise SystemExit(f"no free spare {cell} for gate {gate}")
        instance, group, point = min(free, key=lambda spare: (math.dist(spare[2], estimate[gate]), spare[0]))
        reach = args.reach if gate in critical else args.reach_other
        if math.dist(point, estimate[gate]) > reach:
            raise SystemExit(f"gate {gate}: the nearest free {cell} ({instance}) lies "
                             f"{math.dist(point, estimate[gate]):.1f} um away, over {reach:.0f} um")
        used.add(instance)
        binding.append((gate, cell, instance, group, math.dist(point, estimate[gate]), gate in critical))

    # pairs of gates of one type trade spares while that shortens the squares of their distances, so that
    # no gate is left far away because the greedy order came to it late
    positions = {instance: point for cell_spares in spares.values() for instance, _, point in cell_spares}
    groups_of = {instance: group for cell_spares in spares.values() for instance, group, _ in cell_spares}
    traded = True
    while traded:
        traded = False
        for first in range(len(binding)):
            for second in range(first + 1, len(binding)):
                one, other = binding[first], binding[second]
                if one[1] != other[1] or one[5] or other[5]:
                    continue
                now = one[4] ** 2 + other[4] ** 2
                one_there = math.dist(positions[other[2]], estimate[one[0]])
                other_here = math.dist(positions[one[2]], estimate[other[0]])
                if one_there ** 2 + other_here ** 2 < now - 1e-6:
                    binding[first] = (one[0], one[1], other[2], groups_of[other[2]], one_there, False)
                    binding[second] = (other[0], other[1], one[2], groups_of[one[2]], other_here, False)
                    traded = True
    for gate, cell, instance, group, distance, behind in binding:
        reach = args.reach if behind else args.reach_other
        if distance > reach:
            raise SystemExit(f"gate {gate}: bound to {instance} {distance:.1f} um away, over {reach:.0f} um")

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/spare_patch.py bind from {args.patch} and {args.points}\n")
        out.write("set patch_gates {\n")
        for gate, cell, instance, _, _, _ in binding:
            pins = []
            for pin, net in sorted(patch.pins[gate].items()):
                kind, name = layout_net(net)
                pins.append(f"{{{pin}}} {{{kind} {{{name}}}}}")
            out.write(f"  {{{{{instance}}} {cell} {{{' '.join(pins)}}}}}\n")
        out.write("}\nset patch_endpoints {\n")
        for port, (way, kind, where, _) in sorted(points.items()):
            if way == "output":
                instance, pin = where.split()
                out.write(f"  {{{{{instance}}} {pin} {{new {{{args.prefix}{port}}}}}}}\n")
        out.write("}\n")
    lines = Path(args.spares).read_text().splitlines()
    with open(args.left, "w") as out:
        out.write("\n".join([lines[0]] + [line for line in lines[1:] if line.split()[0] not in used]) + "\n")
    with open(args.table, "w") as out:
        out.write(f"{'gate':6s} {'type':22s} {'spare':26s} {'group':6s} {'distance um':>11s}  behind old next state\n")
        for gate, cell, instance, group, distance, behind in binding:
            out.write(f"{gate:6s} {cell:22s} {instance:26s} {group:6s} {distance:11.1f}  {'yes' if behind else ''}\n")
    print(Path(args.table).read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("points", "bind"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True, help="the layout's netlist")
        command.add_argument("--def", dest="def_file", required=True, help="the layout")
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--lef", nargs="+", default=[], help="memory views, for their pin directions")
        command.add_argument("--points", required=name == "bind", help="the points file")
        command.add_argument("--output", required=True)
    commands.choices["points"].add_argument("--spec", required=True)
    commands.choices["points"].add_argument("--top-layer", type=int, default=4,
                                            help="highest metal that the change may route on")
    bind = commands.choices["bind"]
    bind.add_argument("--patch", required=True, help="the change synthesized onto the spare types")
    bind.add_argument("--spares", required=True, help="the spare stage's list")
    bind.add_argument("--used", help="spares already taken by an earlier change")
    bind.add_argument("--table", required=True)
    bind.add_argument("--left", required=True, help="the spares that stay unused, in the spare list's form")
    bind.add_argument("--prefix", default="rev2_")
    bind.add_argument("--reach", type=float, default=25.0,
                      help="farthest a gate behind an old next state may bind from its pins, um")
    bind.add_argument("--reach-other", type=float, default=40.0, help="the same for every other gate, um")
    args = parser.parse_args()
    if args.command == "points":
        points_command(args)
    else:
        bind_command(args)


if __name__ == "__main__":
    main()
