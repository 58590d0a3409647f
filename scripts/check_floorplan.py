#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = (53.0, 55.0)
CHAINS = 8
TOP_LAYER = 7
PIN_SIDES = {
    "W": ["in_*", "ring_in_*", "ring_clk", "ring_rst_n"],
    "E": ["out_*", "ring_out_*"],
    "S": ["core_clk", "core_rst_n", "tck", "trst_n", "tms", "tdi", "tdo"],
}
# the side of a memory that holds its pins, by orientation, as the masters have them all on the west edge
PIN_EDGE = {"N": "W", "FS": "W", "FN": "E", "S": "E"}
# room that a pin group needs in front of it
PIN_REACH = 20.0


def fail(message, failures):
    failures.append(message)
    print("FAIL " + message)


def flow_setting(text, name):
    match = re.search(r"^\s*set\s+%s\s+(\S+)" % re.escape(name), text, re.M)
    if not match:
        raise SystemExit("the flow sets no %s" % name)
    return match.group(1)


def read_lef_sizes(platform):
    sizes = {}
    blocks = set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        pins[name] = (float(place.group(1)) / units if place else None,
                      float(place.group(2)) / units if place else None,
                      layer.group(1) if layer else None)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return units, die, components, pins, nets, routed


def check_utilization(components, sizes, die, bounds, failures):
    used = 0.0
    for master, *_ in components.values():
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / ((die[2] - die[0]) * (die[3] - die[1]))
    print("utilization %.2f%%" % utilization)
    if not bounds[0] <= utilization <= bounds[1]:
        fail("utilization %.2f%% is outside %.0f to %.0f%%" % ((utilization,) + tuple(bounds)), failures)


def macro_boxes(components, sizes, blocks):
    boxes = {}
    for name, (master, x, y, orient, status) in components.items():
        if master in blocks:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, status, master)
    return boxes


def check_macros(components, boxes, sizes, blocks, die, halo_x, halo_y, channel, own_channels, failures):
    west, south, east, north = die
    for name, (x1, y1, x2, y2, orient, status, master) in boxes.items():
        if status not in ("FIXED", "FIRM"):
            fail("memory %s is %s, not fixed" % (name, status), failures)
        if orient not in PIN_EDGE:
            fail("memory %s is turned %s, so its pins leave the vertical edges" % (name, orient), failures)
        if x1 < west - 1e-6 or y1 < south - 1e-6 or x2 > east + 1e-6 or y2 > north + 1e-6:
            fail("memory %s lies outside the die" % name, failures)
        # the north row may stand less than one M4 pitch below the edge, to meet the tracks
        if abs(y1 - south) > 1e-3 and abs(y2 - north) >= 0.048:
            fail("memory %s touches neither the north nor the south edge" % name, failures)
        for other, (u1, v1, u2, v2, *_) in boxes.items():
            if other > name and x1 < u2 - 1e-6 and u1 < x2 - 1e-6 and y1 < v2 - 1e-6 and v1 < y2 - 1e-6:
                fail("memories %s and %s overlap" % (name, other), failures)

    # the pin side faces a channel, and the memory across it faces back
    for name, (x1, y1, x2, y2, orient, *_) in boxes.items():
        side = PIN_EDGE.get(orient)
        edge = x1 if side == "W" else x2
        for other, (u1, v1, u2, v2, other_orient, *_) in boxes.items():
            if other == name or min(y2, v2) - max(y1, v1) <= 0:
                continue
            gap = x1 - u2 if side == "W" else u1 - x2
            if -1e-6 <= gap < channel - 0.5:
                fail("memory %s has its pins %.2f um from %s" % (name, gap, other), failures)
            elif channel - 0.5 <= gap <= channel + 0.5 and PIN_EDGE.get(other_orient) == side \
                    and name not in own_channels:
                fail("memories %s and %s share a channel but %s turns its pins away" % (name, other, other), failures)

    # two tall memories never share a column
    for name, (x1, y1, x2, y2, *_) in boxes.items():
        for other, (u1, v1, u2, v2, *_) in boxes.items():
            if other > name and min(x2, u2) - max(x1, u1) > 0 and (y2 - y1) + (v2 - v1) > 0.8 * (north - south):
                fail("memories %s and %s stand in one column" % (name, other), failures)

    # no cell in a keep-out
    for name, (master, x, y, orient, status) in components.items():
        if master in blocks or x is None:
            continue
        width, height = sizes[master]
        for memory, (x1, y1, x2, y2, *_) in boxes.items():
            if x < x2 + halo_x - 1e-6 and x + width > x1 - halo_x + 1e-6 and \
               y < y2 + halo_y - 1e-6 and y + height > y1 - halo_y + 1e-6:
                fail("cell %s lies in the keep-out of %s" % (name, memory), failures)
                break


def side_of(x, y, die):
    west, south, east, north = die
    distances = {"W": abs(x - west), "E": abs(x - east), "S": abs(y - south), "N": abs(y - north)}
    return min(distances, key=distances.get)


def check_pins(pins, boxes, die, failures):
    for name, (x, y, layer) in pins.items():
        if x is None:
            fail("pin %s is not placed" % name, failures)
            continue
        bare = re.sub(r"\[\d+\]$", "", name)
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(re.fullmatch(p.replace("*", ".*"), bare) for p in patterns)]
        side = side_of(x, y, die)
        if not wanted:
            fail("pin %s belongs to no pin group" % name, failures)
        elif side not in wanted:
            fail("pin %s is on the %s edge, not the %s" % (name, side, wanted[0]), failures)
        if layer and int(layer[1:]) > TOP_LAYER:
            fail("pin %s is on %s, above M%d" % (name, layer, TOP_LAYER), failures)
        # nothing large stands in front of the pin
        reach = {"W": (x, y, x + PIN_REACH, y), "E": (x - PIN_REACH, y, x, y),
                 "S": (x, y, x, y + PIN_REACH), "N": (x, y - PIN_REACH, x, y)}[side]
        for memory, (x1, y1, x2, y2, *_) in boxes.items():
            if reach[0] < x2 and x1 < reach[2] and reach[1] < y2 and y1 < reach[3]:
                fail("memory %s stands in front of pin %s" % (memory, name), failures)


def scan_loads(net, net_loads, pin_net, components, tail):
    # repair may have put buffers or inverter pairs between one flop and the next
    loads = []
    reached_tail = False
    todo = [net]
    visited = set()
    while todo:
        current = todo.pop()
        if current in visited or current not in net_loads:
            continue
        visited.add(current)
        for inst, pin in net_loads[current]:
            if pin == "SI":
                loads.append(inst)
            elif inst == tail and pin == "A":
                reached_tail = True
            elif inst in components and re.match(r"(BUF|HB|INV)", components[inst][0]) and pin == "A":
                todo.append(pin_net.get((inst, "Y")))
    return loads, reached_tail


def check_chains(components, nets, heads, tails, avoided, failures):
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    net_loads = {net: connections for net, connections in nets.items()}
    unescape = lambda name: name.replace("\\", "")
    by_plain = {unescape(name): name for name in components}
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    lengths = []
    seen = set()
    for k in range(CHAINS):
        head = by_plain.get(heads.replace("K", str(k)))
        tail = by_plain.get(tails.replace("K", str(k)))
        if head is None or tail is None:
            fail("chain %d has no head or tail cell in the TAP" % k, failures)
            continue
        net = pin_net.get((head, "Y"))
        length = 0
        last = None
        while net is not None:
            loads, reached_tail = scan_loads(net, net_loads, pin_net, components, tail)
            if reached_tail:
                break
            if len(loads) != 1:
                fail("chain %d forks or breaks at net %s" % (k, net), failures)
                net = None
                break
            last = loads[0]
            if last in seen:
                fail("chain %d runs through %s twice" % (k, last), failures)
                net = None
                break
            seen.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
        if net is None:
            continue
        lengths.append(length)
        if last is not None and unescape(last) in avoided:
            fail("chain %d ends on %s, which another clock or an input reaches" % (k, unescape(last)), failures)
        if last is not None and re.search(r"(^|[./])u_\w*sync\w*[./].*stage1", unescape(last)):
            fail("chain %d ends on the first stage of a synchronizer, %s" % (k, unescape(last)), failures)
    missing = scan_flops - seen
    if missing:
        fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]), failures)
    print("chains: %s" % lengths)
    if len(lengths) != CHAINS:
        fail("%d chains traced, not %d" % (len(lengths), CHAINS), failures)
    elif max(lengths) - min(lengths) > 1:
        fail("chain lengths %d to %d differ by more than one" % (min(lengths), max(lengths)), failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--avoided", help="registers that a chain may not end on, one a line")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LOW", "HIGH"),
                        help="bounds of the placed utilization in percent")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the outline in um, in place of the width of 1.2 times the height")
    parser.add_argument("--own-channel", action="append", default=[], metavar="MEMORY",
                        help="a memory whose pin channel is its own, facing the back of the next one")
    args = parser.parse_args()

    floorplan = open(os.path.join(args.flow, "floorplan.tcl")).read()
    macros = open(os.path.join(args.flow, "macros.tcl")).read()
    stitch = open(os.path.join(args.flow, "scan_stitch.tcl")).read()
    place = open(os.path.join(args.flow, "place.tcl")).read()
    halo_x = float(flow_setting(floorplan, "halo_x"))
    halo_y = float(flow_setting(floorplan, "halo_y"))
    channel = float(flow_setting(macros, "channel"))
    heads = flow_setting(stitch, "chain_head").strip("{}").replace("/", ".")
    tails = flow_setting(stitch, "chain_tail").strip("{}").replace("/", ".")

    failures = []
    layers = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", place)
    if not layers or int(layers.group(2)) != TOP_LAYER:
        fail("the flow routes signals above M%d or names no routing layers" % TOP_LAYER, failures)

    sizes, blocks = read_lef_sizes(args.platform)
    units, die, components, pins, nets, routed = read_def(args.def_file)
    for layer in routed:
        if int(layer[1:]) > TOP_LAYER:
            fail("signal wires on %s" % layer, failures)
    unplaced = [name for name, entry in components.items() if entry[1] is None]
    if unplaced:
        fail("%d cells are not placed, such as %s" % (len(unplaced), unplaced[0]), failures)
    width = die[2] - die[0]
    height = die[3] - die[1]
    print("outline %.3f x %.3f um, aspect %.3f" % (width, height, width / height))
    if args.outline:
        if abs(width - args.outline[0]) > 1e-3 or abs(height - args.outline[1]) > 1e-3:
            fail("the outline is %.3f x %.3f um, not %.3f x %.3f" % (width, height, *args.outline), failures)
    elif abs(width / height - 1.2) > 0.01:
        fail("the outline is %.3f times as wide as high, not 1.2" % (width / height), failures)

    check_utilization(components, sizes, die, args.utilization, failures)
    boxes = macro_boxes(components, sizes, blocks)
    if len(boxes) != 12:
        fail("%d memories, not 12" % len(boxes), failures)
    own_channels = {name.replace("/", ".") for name in args.own_channel}
    missing = own_channels - set(boxes)
    if missing:
        fail("no memory %s for an own channel" % sorted(missing)[0], failures)
    check_macros(components, boxes, sizes, blocks, die, halo_x, halo_y, channel, own_channels, failures)
    check_pins(pins, boxes, die, failures)
    avoided = set()
    if args.avoided:
        avoided = {line.strip().replace("\\", "") for line in open(args.avoided) if line.strip()}
    check_chains(components, nets, heads, tails, avoided, failures)

    if failures:
        print("%d failed" % len(failures))
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
