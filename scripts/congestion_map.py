#!/usr/bin/env python3
"""Map of a global route's use of each gcell, from the wires of its route guides, as a PNG of the worst layer's share."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from def_reader import Def, lef_sizes

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
# the memories' obstructions cover M1 to M4
BLOCKED = ("M2", "M3", "M4")
SCALE = 3


def layer_directions(tech_lef):
    text = Path(tech_lef).read_text()
    return {name: direction for name, direction in
            re.findall(r"^LAYER\s+(M\d+)\s*$.*?^\s*DIRECTION\s+(\w+)", text, flags=re.M | re.S)}


def read_guides(path):
    nets = []
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            current = []
        elif words[0] == ")":
            nets.append(current)
            current = None
        elif current is not None and len(words) == 5:
            current.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        elif current is None and len(words) == 1:
            continue
        else:
            sys.exit("congestion_map: cannot read %r in %s" % (line.strip(), path))
    if not nets:
        sys.exit("congestion_map: %s holds no guides" % path)
    return nets


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(share):
    # white at 0, yellow at 60%, red at 100% and over
    share = np.clip(share, 0.0, 1.0)
    red = np.full(share.shape, 255.0)
    green = np.where(share < 0.6, 255.0, 255.0 * (1.0 - (share - 0.6) / 0.4))
    blue = np.where(share < 0.6, 255.0 * (1.0 - share / 0.6), 0.0)
    return np.stack([red, green, blue], axis=-1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file", help="the layout that was routed")
    parser.add_argument("output", help="PNG")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory views")
    parser.add_argument("--adjustment", type=float, required=True, help="the router's derating of every layer")
    args = parser.parse_args()

    layout = Def(args.def_file)
    text = Path(args.def_file).read_text()
    units = layout.units
    directions = layer_directions(args.tech_lef)
    # tracks per database unit across the routing direction; M2 has a set of its own for each track of a row
    density = {}
    for axis, step, layer in re.findall(r"^TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, flags=re.M):
        # horizontal wires run on the Y tracks
        if (axis == "Y") == (directions.get(layer) == "HORIZONTAL"):
            density[layer] = density.get(layer, 0.0) + 1.0 / int(step)
    pitch = {layer: 1.0 / value for layer, value in density.items()}
    nets = read_guides(args.guides)
    sizes = [box[2] - box[0] for net in nets for box in net] + [box[3] - box[1] for net in nets for box in net]
    gcell = min(size for size in sizes if size > 0)
    x0, y0, x1, y1 = (int(round(value * units)) for value in layout.die)
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell

    demand = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    for net in nets:
        seen = {layer: np.zeros((rows, columns), dtype=bool) for layer in {box[4] for box in net} & set(LAYERS)}
        for bx0, by0, bx1, by1, layer in net:
            # a box of one gcell is a pin's access or a via stack, not a wire along the layer
            along = bx1 - bx0 if directions.get(layer) == "HORIZONTAL" else by1 - by0
            if layer in seen and along > gcell:
                seen[layer][(by0 - y0) // gcell:(by1 - y0 + gcell - 1) // gcell,
                            (bx0 - x0) // gcell:(bx1 - x0 + gcell - 1) // gcell] = True
        for layer, cells in seen.items():
            demand[layer] += cells

    memories = np.zeros((rows, columns), dtype=bool)
    blocks = {name for name, (_, _, kind) in lef_sizes(args.lef).items() if kind.startswith("BLOCK")}
    sizes = lef_sizes(args.lef)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text, flags=re.M):
        name, master, mx, my, orient = match.groups()
        if master in blocks:
            width, height = sizes[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            # gcells wholly over the memory; those at its edge hold its pins
            mx, my = int(mx), int(my)
            memories[(my - y0 + gcell - 1) // gcell:(my + int(height * units) - y0) // gcell,
                     (mx - x0 + gcell - 1) // gcell:(mx + int(width * units) - x0) // gcell] = True

    share = np.zeros((rows, columns))
    report = []
    for layer in LAYERS:
        if layer not in pitch:
            sys.exit("congestion_map: the DEF has no tracks for %s" % layer)
        capacity = np.full((rows, columns), gcell / pitch[layer] * (1.0 - args.adjustment))
        if layer in BLOCKED:
            capacity[memories] = 0.0
        used = np.where(capacity > 0, demand[layer] / np.maximum(capacity, 1e-9), np.where(demand[layer] > 0, 9.9, 0.0))
        share = np.maximum(share, used)
        report.append("%s %s: %.1f%% of the derated tracks, %d gcells at 90%% or more, %d over 100%%" % (
            layer, directions[layer].lower(), 100.0 * demand[layer].sum() / capacity.sum(),
            (used >= 0.9).sum(), (used > 1.0).sum()))
    pixels = colour(share)
    pixels[memories & (share < 0.05)] = (190, 190, 190)
    pixels = pixels[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(args.output, pixels)
    print("congestion map: %d by %d gcells of %.2f um, worst layer per gcell" % (columns, rows, gcell / units))
    print("\n".join(report))
    print("gcells at 90%% or more on some layer: %d; over 100%%: %d" % ((share >= 0.9).sum(), (share > 1.0).sum()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
