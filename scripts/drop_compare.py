#!/usr/bin/env python3
"""Compare the static drop of one rail between two sign-off runs, from their ir/ folders.

    python3 scripts/drop_compare.py build/signoff/dassie_corr_eco1 build/signoff/dassie_corr_1200 \
        --net VSS --window 16.72 137.256 24.84 179.28 --top 178.7
"""
import argparse
import csv
import math
import re
import sys


def read_loads(folder, net):
    """Each instance's load in W and the feed points, as the drop check's script set them."""
    path = f"{folder}/ir/{net}.tcl"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"drop_compare: {error}")
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (watts and volts and sources):
        sys.exit(f"drop_compare: {path} lacks the loads, the supply or the feed points")
    fields = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    loads = {name.replace("\\", ""): float(value) for name, value in zip(fields[0::2], fields[1::2])}

    # feed points are boxes in database units, 1000 to the um on this kit
    points = []
    for box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1)):
        x1, y1, x2, y2 = (int(value) / 1000 for value in box[1:])
        points.append(((x1 + x2) / 2, (y1 + y2) / 2))
    return loads, float(volts.group(1)), points


def read_pins(folder, net, supply, volts, loads):
    """(instance, x, y, drop in mV, load current in mA) of each pin in the voltage file."""
    path = f"{folder}/ir/{net}.voltage.csv"
    pins = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, [])[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_compare: {path} does not have the voltage file's columns")
        for row in rows:
            name = row[0].replace("\\", "")
            drop = abs(float(row[5]) - supply) * 1000.0
            pins.append((name, float(row[3]), float(row[4]), drop, loads.get(name, 0.0) / volts * 1000.0))
    if not pins:
        sys.exit(f"drop_compare: {path} holds no pin")
    return pins


def via_current(folder, net, window, lower, upper):
    """Current in mA through the vias from one layer to the next inside the window."""
    x0, y0, x1, y1 = window
    total = 0.0
    with open(f"{folder}/ir/{net}.current.csv", newline="") as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            if row[0] == lower and row[3] == upper:
                x, y = float(row[1]), float(row[2])
                if x0 <= x < x1 and y0 <= y <= y1:
                    total += float(row[6])
    return total * 1000.0


def inside(pin, window):
    x0, y0, x1, y1 = window
    return x0 <= pin[1] < x1 and y0 <= pin[2] <= y1


def summary(folder, args):
    loads, volts, points = read_loads(folder, args.net)
    supply = 0.0 if args.net == "VSS" else volts
    pins = read_pins(folder, args.net, supply, volts, loads)
    width = max(pin[1] for pin in pins)
    height = max(pin[2] for pin in pins)
    memory = [pin for pin in pins if pin[0].endswith(".u_macro")]
    cells = [pin for pin in pins if not pin[0].endswith(".u_macro")]

    result = {"folder": folder, "volts": volts}
    result["current"] = sum(pin[4] for pin in pins)
    result["memories"] = sum(pin[4] for pin in memory)
    result["cells"] = sum(pin[4] for pin in cells)
    ordered = sorted(pins, key=lambda pin: (-pin[3], -pin[4]))
    worst = ordered[0]
    result["worst"] = worst
    result["feed"] = min(points, key=lambda point: math.hypot(worst[1] - point[0], worst[2] - point[1]))
    result["mean"] = sum(pin[3] for pin in pins) / len(pins)
    result["p999"] = ordered[len(ordered) // 1000][3]
    result["memory_drop"] = {pin[0]: pin[3] for pin in memory}
    squares = {}
    for pin in pins:
        squares.setdefault((int(pin[1] // args.square), int(pin[2] // args.square)), []).append(pin[3])
    result["squares"] = {key: (sum(drops) / len(drops), max(drops)) for key, drops in squares.items()}

    # quadrants about the centre of the outline
    middle_x, middle_y = width / 2, height / 2
    for name, east, north in (("SW", False, False), ("SE", True, False), ("NW", False, True), ("NE", True, True)):
        chosen = [pin for pin in pins if (pin[1] >= middle_x) == east and (pin[2] >= middle_y) == north]
        result[f"{name} cells"] = sum(pin[4] for pin in chosen if not pin[0].endswith(".u_macro"))
        result[f"{name} all"] = sum(pin[4] for pin in chosen)

    if args.window:
        window = args.window
        chosen = [pin for pin in cells if inside(pin, window)]
        result["window cells"] = sum(1 for pin in chosen if pin[4] > 0)
        result["window current"] = sum(pin[4] for pin in chosen) * 1000.0
        top = (window[0], args.top, window[2], window[3]) if args.top is not None else window
        chosen = [pin for pin in cells if inside(pin, top) and pin[4] > 0]
        result["top cells"] = len(chosen)
        result["top current"] = sum(pin[4] for pin in chosen) * 1000.0
        result["top vias"] = via_current(folder, args.net, top, "M4", "M5") * 1000.0
        rest = next(pin for pin in ordered if not inside(pin, top))
        result["worst outside"] = rest
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="a sign-off folder, build/signoff/NAME")
    parser.add_argument("second")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a region in um whose cells are counted apart")
    parser.add_argument("--top", type=float, help="lowest y in um of the window's top rows")
    parser.add_argument("--square", type=float, default=10.0, help="side in um of the squares compared")
    args = parser.parse_args()

    runs = [summary(folder, args) for folder in (args.first, args.second)]
    first, second = runs

    def line(label, left, right):
        tail = f"  x{right / left:.3f}" if left else ""
        print(f"{label:34} {left:>12.3f} {right:>12.3f}{tail}")

    def name_of(run):
        return run["folder"].rstrip("/").split("/")[-1]

    print(f"{'':34} {name_of(first):>12} {name_of(second):>12}")
    line("load current (mA)", first["current"], second["current"])
    line("  memories (mA)", first["memories"], second["memories"])
    line("  cells (mA)", first["cells"], second["cells"])
    for quadrant in ("SW", "SE", "NW", "NE"):
        line(f"  {quadrant} cells / all (mA)", first[f"{quadrant} cells"], second[f"{quadrant} cells"])
        line("", first[f"{quadrant} all"], second[f"{quadrant} all"])
    line("worst drop (mV)", first["worst"][3], second["worst"][3])
    line("worst drop (%)", first["worst"][3] / first["volts"] / 10, second["worst"][3] / second["volts"] / 10)
    for run in runs:
        name, x, y = run["worst"][:3]
        feed_x, feed_y = run["feed"]
        print(f"  {name_of(run)}: {name} at ({x:.2f}, {y:.2f}) um, "
              f"{math.hypot(x - feed_x, y - feed_y):.1f} um from the nearest feed point ({feed_x:.3f}, {feed_y:.3f})")
    line("mean pin drop (mV)", first["mean"], second["mean"])
    line("99.9th percentile (mV)", first["p999"], second["p999"])
    for name in sorted(first["memory_drop"]):
        if name in second["memory_drop"]:
            line(f"  {name.replace('.u_macro', '')}", first["memory_drop"][name], second["memory_drop"][name])

    # squares with under 1 mV in the first run are left out, their ratios are noise
    for column, label in ((0, "mean"), (1, "worst")):
        ratios = sorted(second["squares"][key][column] / value[column] for key, value in first["squares"].items()
                        if key in second["squares"] and value[0] >= 1.0)
        count = len(ratios)
        print(f"{label} drop of {args.square:g} um squares, second over first: {count} squares, "
              f"{sum(1 for ratio in ratios if ratio < 1.0)} lower, median {ratios[count // 2]:.3f}, "
              f"5% {ratios[count // 20]:.3f}, 95% {ratios[count * 19 // 20]:.3f}, "
              f"range {ratios[0]:.3f} to {ratios[-1]:.3f}")

    if args.window:
        line("window cells", first["window cells"], second["window cells"])
        line("window current (uA)", first["window current"], second["window current"])
        line("top rows cells", first["top cells"], second["top cells"])
        line("top rows current (uA)", first["top current"], second["top current"])
        line("top rows up M4-M5 vias (uA)", first["top vias"], second["top vias"])
        line("worst outside top rows (mV)", first["worst outside"][3], second["worst outside"][3])
        for run in runs:
            name, x, y = run["worst outside"][:3]
            print(f"  {name_of(run)}: {name} at ({x:.2f}, {y:.2f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
