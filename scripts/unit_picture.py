#!/usr/bin/env python3
"""Picture of a layout with the standard cells coloured by unit, the memories and the pin sides.

Only registers keep their RTL path in the netlist. Every other synthesized cell takes the unit of
the cells it drives, or else of the cells that drive it, as in power_units.py. Cells that the layout
flow added (clock tree, port buffers, repair and hold buffers, scan drivers) are drawn grey.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# instance path to unit, in the order of the data flow, first match wins
UNITS = [
    (r"u_in_stage\.", "input stage", 0x800000),
    (r"u_pfb\.", "filter bank", 0xE6194B),
    (r"u_fft\.", "FFT", 0xF58231),
    (r"u_rotator\.", "rotator", 0xC8B400),
    (r"u_corner_turn\.", "corner turn", 0x3CB44B),
    (r"u_crossbar\.", "crossbar", 0x000075),
    (r"u_cmac\[\d+\]\.", "CMAC cells", 0x4363D8),
    (r"u_packer\.", "dump packer", 0x42D4F4),
    (r"u_ring\.", "ring node", 0xF032E6),
    (r"u_tap\.", "TAP", 0x911EB4),
    (r"u_mbist\.", "memory BIST", 0x469990),
    (r"u_(clock_ctrl|core_reset|ring_reset)\.", "clocks and resets", 0x9A6324),
]
ADDED = ("added in layout", 0xB4B4B4)
SPARE = ("spare cells", 0x000000)

# short names of the memories, as in doc/plan.rst
MEMORIES = [
    (r"u_pfb\.g_block\[(\d+)\]\.", r"P\1"),
    (r"u_rotator\.u_weights\.", "W"),
    (r"u_corner_turn\.u_store(\d+)\.", r"C\1"),
    (r"u_corner_turn\.u_operand(\d+)\.", r"O\1"),
]

# port groups, labelled once per cluster of pins on a side
PORT_GROUPS = [
    (r"in_", "in_*"),
    (r"out_", "out_*"),
    (r"ring_out_", "ring_out_*"),
    (r"ring_(in_|clk|rst_n)", "ring_*"),
    (r"(core_clk|ring_clk)$", "clocks"),
    (r"(core_rst_n)$", "resets"),
    (r"(tck|tms|tdi|tdo|trst_n)$", "TAP"),
]

SYNTHESIZED = re.compile(r"_\d+_$")
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

# picture sizes in pixels, for the default bitmap font at an oversampling of 2
CHARACTER = 7.5
LINE = 16
PAD = 10
PIN = 8
LEGEND_COLUMNS = 3
NOTES = [
    "P0-P4 filter memories, W weights, C0-C3 frame store, O0 and O1 operand buffers.",
    "Grey cells were added in layout (clock tree, repair and hold buffers). Taps and fillers are left out.",
]


def read_lefs(paths):
    """Size, class and pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, flags=re.M)
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*$\s*DIRECTION\s+OUTPUT", body, flags=re.M))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "", outputs)
    return macros


def read_def(path):
    """Die, placed components, pins and the cells on each net."""
    die = None
    units = 1000.0
    components = {}
    pins = {}
    nets = []
    section = None
    connections = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(word) / units for word in words if word.lstrip("-").isdigit())
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    name, master = words[1].replace("\\", ""), words[2]
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        components[name] = (master, int(words[at + 1]) / units, int(words[at + 2]) / units,
                                            words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    pins[pin_name] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    connections = []
                    nets.append(connections)
                    text = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                elif connections is None or words[0] in ("+", "NEW") or words[0].startswith("+"):
                    connections = None
                    continue
                else:
                    text = line
                head = text.split(" + ")[0]
                connections.extend((cell.replace("\\", ""), pin)
                                   for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if " + " in text:
                    connections = None
    return die, components, pins, nets


def unit_of(name):
    for pattern, label, _ in UNITS:
        if re.match(pattern, name):
            return label
    return None


def assign_units(components, macros, nets):
    """Unit of every placed cell: by name, else by the cells it drives, else by its drivers."""
    home = {name: unit_of(name) for name in components}
    home = {name: unit for name, unit in home.items() if unit}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for net in nets:
        outputs = [cell for cell, pin in net if cell in components
                   and pin in macros.get(components[cell][0], (0, 0, "", set()))[3]]
        inputs = [cell for cell, pin in net if cell in components and cell not in outputs]
        for driver in outputs:
            loads[driver].extend(inputs)
        for load in inputs:
            drivers[load].extend(outputs)

    # unnamed logic belongs where its outputs go, once all of them are known
    pending = [name for name in components if name not in home]
    for table, strict in ((loads, True), (loads, False), (drivers, False)):
        changed = True
        while changed and pending:
            changed = False
            waiting = []
            for name in pending:
                known = [home[cell] for cell in table[name] if cell in home]
                if known and (not strict or len(known) == len(table[name])):
                    home[name] = Counter(known).most_common(1)[0][0]
                    changed = True
                else:
                    waiting.append(name)
            pending = waiting
    return home


def text(string, x, y, align="left"):
    label = db.Text(string, db.Trans(db.Point(int(round(x * 1000)), int(round(y * 1000)))))
    label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    label.valign = db.VAlign.VAlignCenter
    return label


def box(x0, y0, x1, y1):
    return db.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


def pin_clusters(pins, die):
    """(side, label, low, high) for each run of pins of one label on one side."""
    x0, y0, x1, y1 = die
    found = defaultdict(list)
    for name, (x, y) in pins.items():
        side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        label = next((label for pattern, label in PORT_GROUPS if re.match(pattern, name)), "other")
        found[side].append((y if side in ("west", "east") else x, label))
    names = {label for _, label in PORT_GROUPS}
    clusters = []
    for side, points in found.items():
        points.sort()
        start = 0
        for index in range(1, len(points) + 1):
            if index == len(points) or points[index][0] - points[index - 1][0] > 10:
                present = {label for _, label in points[start:index]}
                labels = [label for _, label in PORT_GROUPS if label in present] + sorted(present - names)
                clusters.append((side, ", ".join(labels), points[start][0], points[index - 1][0]))
                start = index
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--spares", help="list of spare cells, drawn black with a frame round each group")
    args = parser.parse_args()

    spares = {}
    if args.spares:
        for line in Path(args.spares).read_text().splitlines()[1:]:
            words = line.split()
            if len(words) == 5:
                spares[words[0]] = words[2]
        if not spares:
            sys.exit(f"unit_picture: {args.spares} lists no spare cells")
    kinds = UNITS + [(None, *ADDED)] + ([(None, *SPARE)] if spares else [])

    macros = read_lefs(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    if die is None or not components:
        sys.exit(f"unit_picture: {args.def_file} has no die area or no placed components")
    missing = sorted({master for master, *_ in components.values() if master not in macros})
    if missing:
        sys.exit(f"unit_picture: no LEF gives the size of {', '.join(missing[:5])}")

    shown = {name: value for name, value in components.items() if macros[value[0]][2] not in LEFT_OUT}
    home = assign_units(shown, macros, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {label: layout.layer(index, 0) for index, (_, label, _) in enumerate(kinds, 1)}
    group_layer = layout.layer(54, 0)
    memory_layer = layout.layer(50, 0)
    outline_layer = layout.layer(51, 0)
    pin_layer = layout.layer(52, 0)
    text_layer = layout.layer(53, 0)

    # cells and memories
    counts = Counter()
    unknown = 0
    memories = []
    groups = defaultdict(list)
    for name, (master, x, y, orient) in shown.items():
        width, height, kind, _ = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind.startswith("BLOCK"):
            memories.append((name, x, y, x + width, y + height))
            continue
        synthesized = name.startswith("u_") or SYNTHESIZED.search(name)
        label = home.get(name) if synthesized else None
        if synthesized and not label:
            unknown += 1
        label = label or ADDED[0]
        if name in spares:
            label = SPARE[0]
            groups[spares[name]].append((x + width / 2, y + height / 2))
        counts[label] += 1
        top.shapes(layers[label]).insert(box(x, y, x + width, y + height))

    missing_spares = len(spares) - counts[SPARE[0]]
    if missing_spares:
        sys.exit(f"unit_picture: {missing_spares} listed spares are not in {args.def_file}")
    for points in groups.values():
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        top.shapes(group_layer).insert(box(centre_x - 3, centre_y - 3, centre_x + 3, centre_y + 3))

    for name, *corners in memories:
        top.shapes(memory_layer).insert(box(*corners))
        short = next((re.sub(pattern + ".*", short, name) for pattern, short in MEMORIES
                      if re.match(pattern, name)), name.rsplit(".", 1)[0])
        centre_x, centre_y = (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2
        top.shapes(text_layer).insert(text(short, centre_x, centre_y, "centre"))

    x0, y0, x1, y1 = die
    clusters = pin_clusters(pins, die)
    entries = [(label, colour) for _, label, colour in UNITS if counts[label]] + [ADDED] + ([SPARE] if spares else [])
    rows = -(-len(entries) // LEGEND_COLUMNS)

    # margins in pixels, since the bitmap font keeps its size at any scale
    def margin(side):
        labels = [label for where, label, *_ in clusters if where == side]
        if not labels:
            return PAD
        if side in ("west", "east"):
            return PIN + PAD / 2 + max(len(label) for label in labels) * CHARACTER + PAD
        return PIN + PAD / 2 + LINE + PAD / 2

    west, east, north = margin("west"), margin("east"), margin("north")
    south = margin("south") + PAD + (rows + len(NOTES) + 0.5) * LINE + PAD
    scale = (args.width - west - east) / (x1 - x0)
    height = int(round(north + south + (y1 - y0) * scale))
    area = db.DBox(x0 - west / scale, y0 - south / scale, x1 + east / scale, y1 + north / scale)

    top.shapes(outline_layer).insert(db.Path([db.Point(int(x * 1000), int(y * 1000)) for x, y in
                                              ((x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0))],
                                             int(1000 * 1.5 / scale)))

    # pins and their groups
    length = PIN / scale
    half = 0.15
    for x, y in pins.values():
        if x - x0 < 1:
            top.shapes(pin_layer).insert(box(x0 - length, y - half, x0, y + half))
        elif x1 - x < 1:
            top.shapes(pin_layer).insert(box(x1, y - half, x1 + length, y + half))
        elif y - y0 < 1:
            top.shapes(pin_layer).insert(box(x - half, y0 - length, x + half, y0))
        else:
            top.shapes(pin_layer).insert(box(x - half, y1, x + half, y1 + length))
    offset = (PIN + PAD / 2) / scale
    for side, label, low, high in clusters:
        middle = (low + high) / 2
        if side == "west":
            top.shapes(text_layer).insert(text(label, x0 - offset, middle, "right"))
        elif side == "east":
            top.shapes(text_layer).insert(text(label, x1 + offset, middle))
        elif side == "south":
            top.shapes(text_layer).insert(text(label, middle, y0 - offset - LINE / 2 / scale, "centre"))
        else:
            top.shapes(text_layer).insert(text(label, middle, y1 + offset + LINE / 2 / scale, "centre"))

    # legend and notes under the layout
    left = area.left + PAD / scale
    line = LINE / scale
    first = y0 - (margin("south") + PAD + LINE / 2) / scale
    for index, (label, _) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * (args.width - 2 * PAD) / LEGEND_COLUMNS / scale
        y = first - row * line
        top.shapes(layers[label]).insert(box(x, y - 5 / scale, x + 14 / scale, y + 5 / scale))
        count = f"{counts[label]:,} in {len(groups)} groups" if label == SPARE[0] else f"{counts[label]:,}"
        top.shapes(text_layer).insert(text(f"{label} ({count})", x + 20 / scale, y))
    for index, note in enumerate(NOTES):
        top.shapes(text_layer).insert(text(note, left, first - (rows + index + 0.5) * line))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[label], colour, colour, 0) for _, label, colour in kinds]
    styles += [(group_layer, 0x000000, 0x000000, 2, 1)]
    styles += [(memory_layer, 0xF2F2F2, 0x303030, 1), (outline_layer, 0x000000, 0x000000, 0),
               (pin_layer, 0xD00000, 0xD00000, 0), (text_layer, 0x000000, 0x000000, 0)]
    for layer, fill, frame, width, *hollow in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = hollow[0] if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    view.save_image_with_options(args.picture, args.width, height, 0, 2, 0, area, False)

    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:7d} {label}")
    print(f"{len(memories):7d} memories")
    print(f"{unknown:7d} synthesized cells with no unit, drawn grey")
    print(f"picture {args.picture}: {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
