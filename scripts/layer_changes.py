#!/usr/bin/env python3
"""The shapes of signal wiring that differ between two DEFs of one layout, by layer: the masks a change costs.

A wire counts on its metal, a via on its cut layer (V1 joins M1 and M2). Shapes are compared net by net,
so a net that is routed again counts its old shapes as removed and its new ones as added.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_splice import (SpliceError, Technology, entries, net_rule, nondefault_rules,  # noqa: E402
                        regular_shapes, split_net, split_sections)


def net_shapes(path, technology):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    technology.set_units(int(units.group(1)) if units else 100)
    sections, _ = split_sections(text)
    if "NETS" not in sections:
        raise SpliceError(f"{path} has no NETS section")
    if "VIAS" in sections:
        technology.add_def_vias(sections["VIAS"])
    rules = nondefault_rules(sections.get("NONDEFAULTRULES", ""))
    found = {}
    for name, entry in entries(sections["NETS"]):
        head, wiring = split_net(entry)
        found[name] = Counter(regular_shapes(wiring, technology, rules, net_rule(head)))
    return found


def layer_of(shape, technology):
    if shape[0] == "wire":
        return shape[1]
    lower = technology.via_layers[shape[1]][0]
    return "V" + lower[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for widths and vias")
    args = parser.parse_args()

    technology = Technology(args.lef)
    try:
        before = net_shapes(args.before, technology)
        after = net_shapes(args.after, technology)
    except SpliceError as problem:
        sys.exit(f"layer_changes: {problem}")

    removed = Counter()
    added = Counter()
    nets = set()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, Counter())
        new = after.get(name, Counter())
        if old == new:
            continue
        nets.add(name)
        for shape, count in (old - new).items():
            removed[layer_of(shape, technology)] += count
        for shape, count in (new - old).items():
            added[layer_of(shape, technology)] += count

    order = {name: index for index, name in enumerate(technology.routing)}
    layers = sorted(set(removed) | set(added), key=lambda layer: (order.get("M" + layer[1:], 99), layer[0] == "V"))
    print(f"{len(nets)} nets with other wiring")
    print(f"{'layer':6s} {'removed':>8s} {'added':>8s}")
    for layer in layers:
        print(f"{layer:6s} {removed[layer]:8d} {added[layer]:8d}")


if __name__ == "__main__":
    main()
