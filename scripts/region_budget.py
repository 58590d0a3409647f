#!/usr/bin/env python3
"""Area budget of each floorplan region: room for cells, the units planned there and the cells placed in it."""

import argparse
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

import unit_picture

SITE = 0.054
ROW = 0.27
# placement keeps a free site on each side of every cell
PADDING = 2 * SITE * ROW
HALO = (1.08, 0.54)


def read_regions(path):
    regions = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = shlex.split(line)
        if words[0] == "region":
            if len(words) < 4:
                sys.exit("region_budget: %s:%d: a region needs a key, a title and its units" % (path, number))
            regions.append({"key": words[1], "title": words[2],
                            "units": [word.replace("_", " ") for word in words[3:]], "boxes": []})
        elif regions and len(words) == 4:
            try:
                regions[-1]["boxes"].append(tuple(float(word) for word in words))
            except ValueError:
                sys.exit("region_budget: %s:%d: a box needs four numbers" % (path, number))
        else:
            sys.exit("region_budget: %s:%d: cannot read %r" % (path, number, line))
    if not regions or any(not region["boxes"] for region in regions):
        sys.exit("region_budget: %s holds no region or a region without boxes" % path)
    return regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a placed DEF")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", help="the routed DEF: the cells that it adds in the memories' pin channels")
    parser.add_argument("--channel", type=float, default=8.1, help="width of a pin channel in um")
    args = parser.parse_args()

    regions = read_regions(args.regions)
    masters = unit_picture.read_lefs(args.lef)
    die, components, pins, nets = unit_picture.read_def(args.def_file)
    home = unit_picture.assign_units(components, masters, nets)

    memories = []
    channels = []
    cells = []
    for name, (master, x, y, *rest) in components.items():
        width, height, kind = masters[master][:3]
        if kind.startswith("BLOCK"):
            memories.append((x - HALO[0], y - HALO[1], x + width + HALO[0], y + height + HALO[1]))
            # the pins are on the master's west edge, on the east edge when the memory is mirrored in x
            east = rest and rest[0] in ("FN", "S")
            edge = x + width if east else x
            channels.append((edge, y, edge + args.channel, y + height) if east else (edge - args.channel, y, edge, y + height))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append((x + width / 2, y + height / 2, width * height, home.get(name, "unassigned")))

    unit_area = defaultdict(float)
    for _, _, area, unit in cells:
        unit_area[unit] += area
    known = {unit for region in regions for unit in region["units"]}
    missing = sorted(set(unit_area) - known - {"unassigned"})

    print("%-28s %8s %9s %8s %9s %8s" % ("region", "room", "planned", "padded", "placed", "padded"))
    print("%-28s %8s %9s %8s %9s %8s" % ("", "um2", "um2", "density", "um2", "density"))
    total_room = total_placed = 0.0
    for region in regions:
        room = sum((box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, memory) for memory in memories)
                   for box in region["boxes"])
        planned = [(area, unit) for _, _, area, unit in cells if unit in region["units"]]
        placed = [area for x, y, area, _ in cells if any(inside(box, x, y) for box in region["boxes"])]
        planned_area = sum(area for area, _ in planned)
        placed_area = sum(placed)
        total_room += room
        total_placed += placed_area
        print("%-28s %8.0f %9.0f %7.0f%% %9.0f %7.0f%%" % (
            region["title"], room, planned_area, 100 * (planned_area + PADDING * len(planned)) / room,
            placed_area, 100 * (placed_area + PADDING * len(placed)) / room))
    print("%-28s %8.0f %9s %8s %9.0f" % ("all regions", total_room, "", "", total_placed))
    if args.final:
        def in_channel(x, y):
            return any(inside(box, x, y) for box in channels)
        placed_names = {name for name, (master, *_) in components.items()}
        _, final_components, _, _ = unit_picture.read_def(args.final)
        added = [masters[master][0] * masters[master][1] for name, (master, x, y, *_) in final_components.items()
                 if name not in placed_names and not master.startswith(("TAPCELL", "FILLER", "DECAP"))
                 and not masters[master][2].startswith("BLOCK")
                 and in_channel(x + masters[master][0] / 2, y + masters[master][1] / 2)]
        all_added = [masters[master][0] * masters[master][1] for name, (master, *_) in final_components.items()
                     if name not in placed_names and not master.startswith(("TAPCELL", "FILLER", "DECAP"))
                     and not masters[master][2].startswith("BLOCK")]
        # facing memories share a channel, so the area is that of the union, on a 0.1 um raster
        step = 0.1
        covered = set()
        for box in channels:
            for i in range(int(max(box[0], die[0]) / step), int(min(box[2], die[2]) / step)):
                for j in range(int(box[1] / step), int(box[3] / step)):
                    covered.add((i, j))
        area = len(covered) * step * step
        used = sum(cell_area for x, y, cell_area, _ in cells if in_channel(x, y))
        print("pin channels (%.1f um in front of each memory's pins): %.0f um2, %.0f um2 of cells at placement, "
              "%.0f um2 free" % (args.channel, area, used, area - used))
        print("cells added after placement: %.0f um2 in all, %.0f um2 in the pin channels"
              % (sum(all_added), sum(added)))
    if missing:
        print("units in no region: %s" % ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
