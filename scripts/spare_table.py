#!/usr/bin/env python3
"""The spare cells by type: count, area from the LEF and leakage with every input tied low, from the spare list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import lef_sizes  # noqa: E402
from liberty_models import attribute, groups, read_text, strip_comments, top_level, translate  # noqa: E402

UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def evaluate(expression, values):
    text = translate(expression, {})
    text = text.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
    return eval(text, {"v": values}) & 1


def tied_low_leakage(body):
    """Leakage in library units with every input at 0: the mean over the states that allow."""
    inputs = {}
    functions = {}
    for pin, pin_body in groups(body, "pin"):
        own = top_level(pin_body)
        if attribute(own, "direction") == "input":
            inputs[pin] = 0
        elif attribute(own, "function"):
            functions[pin] = attribute(own, "function")
    values = dict(inputs)
    for pin, function in functions.items():
        try:
            values[pin] = evaluate(function, values)
        except KeyError:
            pass
    matching = []
    for _, leakage in groups(body, "leakage_power"):
        own = top_level(leakage)
        if attribute(own, "related_pg_pin") == "VSS":
            continue
        condition = attribute(own, "when")
        value = float(attribute(own, "value"))
        if not condition:
            default = value
            continue
        try:
            if evaluate(condition, values):
                matching.append(value)
        except KeyError:
            continue
    if matching:
        return sum(matching) / len(matching)
    return default


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of the spare types")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF views")
    args = parser.parse_args()

    counts = Counter(line.split()[1] for line in Path(args.spares).read_text().splitlines()[1:] if line.strip())
    if not counts:
        sys.exit(f"{args.spares}: no spares")
    sizes = lef_sizes(args.lef)
    found = {}
    for path in args.liberty:
        text = strip_comments(read_text(path))
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        scale = UNITS[unit.group(1)] if unit else 1e-9
        for name, body in groups(text, "cell"):
            if name in counts and name not in found and name in sizes:
                found[name] = (sizes[name][0] * sizes[name][1], tied_low_leakage(body) * scale)
    missing = sorted(set(counts) - set(found))
    if missing:
        sys.exit(f"no Liberty and LEF give {', '.join(missing)}")

    print(f"{'type':22s} {'count':>5s} {'area um2':>9s} {'leakage nW':>10s}")
    total_area = total_leakage = 0.0
    for name in sorted(counts):
        area, leakage = found[name]
        total_area += counts[name] * area
        total_leakage += counts[name] * leakage
        print(f"{name:22s} {counts[name]:5d} {counts[name] * area:9.2f} {counts[name] * leakage * 1e9:10.1f}")
    print(f"{'all':22s} {sum(counts.values()):5d} {total_area:9.2f} {total_leakage * 1e9:10.1f}")


if __name__ == "__main__":
    main()
