#!/usr/bin/env python3
"""Distance from every register to the nearest spare group, and to the nearest spare of each type."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
REGISTER = re.compile(r"^(S?DFF|SDF|ASYNC)\w*_ASAP7")


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) == 5:
            spares[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--limit", type=float, default=18.0, help="largest register-to-group distance in um")
    parser.add_argument("--type-limit", type=float, help="largest register-to-type distance in um, for every type")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    spares = read_spares(args.spares)
    if not spares:
        sys.exit(f"{args.spares}: no spare cells listed")

    groups = defaultdict(list)
    by_type = defaultdict(list)
    placed = set()
    registers = []
    for name, master, x, y in PLACED.findall(text):
        name = name.replace("\\", "")
        point = (int(x) / units, int(y) / units)
        if name in spares:
            placed.add(name)
            groups[spares[name][1]].append(point)
            by_type[master].append(point)
        elif REGISTER.match(master):
            registers.append((name, point))
    missing = sorted(set(spares) - placed)
    if missing:
        sys.exit(f"{len(missing)} listed spares are not placed in {args.def_file}, first {missing[0]}")
    if not registers:
        sys.exit(f"{args.def_file}: no registers")

    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in groups.values()]

    def nearest(point, candidates):
        return min(math.dist(point, other) for other in candidates)

    distances = sorted((nearest(point, centres), name) for name, point in registers)
    worst, worst_name = distances[-1]
    print(f"{len(spares)} spares in {len(groups)} groups, {len(registers)} registers")
    print(f"register to nearest group: worst {worst:.1f} um ({worst_name}), "
          f"median {distances[len(distances) // 2][0]:.1f} um, over {args.limit:.1f} um: "
          f"{sum(1 for distance, _ in distances if distance > args.limit)}")
    print(f"{'type':24s} {'count':>5s} {'worst um':>9s}")
    far_types = []
    for master in sorted(by_type):
        reach = max(nearest(point, by_type[master]) for _, point in registers)
        print(f"{master:24s} {len(by_type[master]):5d} {reach:9.1f}")
        if args.type_limit is not None and reach > args.type_limit:
            far_types.append(f"{master} {reach:.1f} um")
    if worst > args.limit:
        sys.exit(f"register {worst_name} lies {worst:.1f} um from the nearest spare group, over {args.limit:.1f} um")
    if far_types:
        sys.exit(f"types farther than {args.type_limit:.1f} um from a register: {', '.join(far_types)}")


if __name__ == "__main__":
    main()
