#!/usr/bin/env python3
"""Holds the west and east pins of a layout to the edge, layer and height of the same pins in a reference layout."""

import argparse
import re
import sys
from fractions import Fraction

TOLERANCE = Fraction(1, 1000)
SIDES = ("west", "east")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# DEF orientations as maps of a shape's corner about the pin's origin
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Broken(Exception):
    pass


def um(value):
    return "%.3f" % value


def corners(text, where):
    found = []
    for pair in re.findall(r"\(([^()]*)\)", text):
        values = pair.split()
        if len(values) != 2 or not all(re.fullmatch(r"-?\d+", value) for value in values):
            raise Broken(f"{where}: unreadable point ( {pair.strip()} )")
        found.append((int(values[0]), int(values[1])))
    return found


def pin_shapes(statement, scale):
    """Name and shapes (layer, x0, y0, x1, y1 in um) of one statement of PINS."""
    tokens = statement.strip().rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Broken(f"unreadable pin statement '{' '.join(tokens[:8])}'")
    name = tokens[1]
    where = f"pin {name}"
    clauses = " ".join(tokens[2:]).split(" + ")
    clauses[0] = clauses[0].lstrip("+ ")

    # a pin without PORT holds a single port
    ports = []
    port = None
    for clause in clauses:
        words = clause.split()
        if not words:
            continue
        key = words[0]
        if key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA") + PLACEMENTS):
            port = {"shapes": [], "at": None}
            ports.append(port)
            if key == "PORT":
                continue
        if key == "LAYER":
            points = corners(clause, where)
            if len(words) < 2 or len(points) != 2:
                raise Broken(f"{where}: LAYER needs a layer and two points")
            port["shapes"].append((words[1], points))
        elif key == "POLYGON":
            points = corners(clause, where)
            if len(words) < 2 or len(points) < 3:
                raise Broken(f"{where}: POLYGON needs a layer and three points or more")
            port["shapes"].append((words[1], points))
        elif key == "VIA":
            raise Broken(f"{where}: a VIA pin shape is not read by this check")
        elif key in PLACEMENTS:
            points = corners(clause, where)
            turn = words[-1] if words[-1] in TURNS else None
            if len(points) != 1 or turn is None:
                raise Broken(f"{where}: {key} needs a point and an orientation")
            port["at"] = (points[0], turn)
        elif key == "UNPLACED":
            raise Broken(f"{where} is not placed")

    shapes = []
    if not ports:
        raise Broken(f"{where} has no shape")
    for port in ports:
        if not port["shapes"]:
            raise Broken(f"{where} has a port without a shape")
        if port["at"] is None:
            raise Broken(f"{where} has a shape without a placement")
        (origin_x, origin_y), turn = port["at"]
        for layer, points in port["shapes"]:
            moved = [TURNS[turn](x, y) for x, y in points]
            xs = [Fraction(origin_x + x, scale) for x, _ in moved]
            ys = [Fraction(origin_y + y, scale) for _, y in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, shapes


def read_layout(path):
    """Die box in um and the shapes of every pin, read up to END PINS."""
    scale = die = None
    statements = None
    declared = 0
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if statements is not None:
                    if words[:2] == ["END", "PINS"]:
                        break
                    statements[-1] += " " + line.strip()
                    if line.rstrip().endswith(";"):
                        statements.append("")
                elif words[0] == "UNITS":
                    if len(words) < 4 or not words[3].isdigit():
                        raise Broken(f"unreadable '{line.strip()}'")
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    if scale is None:
                        raise Broken("DIEAREA before UNITS")
                    points = corners(line, "DIEAREA")
                    if len(points) < 2:
                        raise Broken("DIEAREA needs two points or more")
                    xs = [Fraction(x, scale) for x, _ in points]
                    ys = [Fraction(y, scale) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise Broken(f"unreadable '{line.strip()}'")
                    declared = int(words[1])
                    statements = [""]
            else:
                if statements is not None:
                    raise Broken("PINS is not closed by END PINS")
    except OSError as error:
        raise Broken(error.strerror)
    for name, value in (("UNITS", scale), ("DIEAREA", die), ("PINS", statements)):
        if value is None:
            raise Broken(f"no {name}")
    if statements[-1].strip():
        raise Broken(f"the last pin statement is not closed by ';': '{statements[-1].strip()[:60]}'")

    pins = {}
    for statement in statements:
        if not statement.strip():
            continue
        name, shapes = pin_shapes(statement, scale)
        if name in pins:
            raise Broken(f"pin {name} is given twice")
        pins[name] = shapes
    if len(pins) != declared:
        raise Broken(f"PINS {declared} declared but {len(pins)} pins read")
    return die, pins


def edge_shapes(die, shapes):
    """(side, layer, y above the die's south edge) of each shape on the west or east edge of the die, sorted."""
    found = []
    for layer, x0, y0, x1, y1 in shapes:
        for side, touches in (("west", abs(x0 - die[0]) <= TOLERANCE), ("east", abs(x1 - die[2]) <= TOLERANCE)):
            if touches:
                found.append((side, layer, (y0 + y1) / 2 - die[1]))
    return sorted(found)


def other_edge(die, shapes):
    """Where a pin stands that touches neither the west nor the east edge."""
    if any(abs(y0 - die[1]) <= TOLERANCE for _, _, y0, _, _ in shapes):
        return "on the south edge"
    if any(abs(y1 - die[3]) <= TOLERANCE for _, _, _, _, y1 in shapes):
        return "on the north edge"
    return "inside the die"


def compare(name, layout, reference):
    """Findings of one pin, its edge shapes in the layout against those in the reference."""
    findings = []
    if len(layout) != len(reference):
        return [f"pin {name} touches the west or east edge with {len(layout)} shapes against "
                f"{len(reference)} in the reference"]
    for (side, layer, y), (reference_side, reference_layer, reference_y) in zip(layout, reference):
        if side != reference_side:
            findings.append(f"{reference_side} pin {name} is on the {side} edge")
            continue
        if layer != reference_layer:
            findings.append(f"{side} pin {name} on {layer} against {reference_layer} in the reference")
        if abs(y - reference_y) > TOLERANCE:
            findings.append(f"{side} pin {name} at y {um(y)} um against {um(reference_y)} um in the reference "
                            f"({'+' if y > reference_y else '-'}{um(abs(y - reference_y))} um)")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout under check")
    parser.add_argument("--reference", required=True, help="final DEF of release 1.0")
    args = parser.parse_args()

    views = {}
    for side, path in (("layout", args.layout), ("reference", args.reference)):
        try:
            views[side] = read_layout(path)
        except Broken as problem:
            print(f"pin heights: FAIL: cannot read {path}: {problem}")
            return 1
    (die, pins), (reference_die, reference_pins) = views["layout"], views["reference"]

    edges = {name: edge_shapes(die, shapes) for name, shapes in pins.items()}
    reference_edges = {name: edge_shapes(reference_die, shapes) for name, shapes in reference_pins.items()}
    edges = {name: found for name, found in edges.items() if found}
    reference_edges = {name: found for name, found in reference_edges.items() if found}
    for side, path, found in (("layout", args.layout, edges), ("reference", args.reference, reference_edges)):
        if not found:
            print(f"pin heights: FAIL: {path} has no pin on the west or east edge")
            return 1

    findings = []
    for name in sorted(set(edges) | set(reference_edges)):
        if name not in reference_edges:
            where = "no pin" if name not in reference_pins else other_edge(reference_die, reference_pins[name])
            findings.append(f"{edges[name][0][0]} pin {name} is {where} in the reference")
        elif name not in edges:
            where = "missing" if name not in pins else other_edge(die, pins[name])
            findings.append(f"{reference_edges[name][0][0]} pin {name} is {where} in the layout")
        else:
            findings += compare(name, edges[name], reference_edges[name])

    counts = {side: sum(1 for found in reference_edges.values() if found[0][0] == side) for side in SIDES}
    for finding in findings:
        print(f"pin heights: FAIL: {finding}")
    if findings:
        print(f"pin heights: FAIL: {len(findings)} finding{'s' if len(findings) > 1 else ''} on the "
              f"{counts['west']} west and {counts['east']} east pins of {args.reference}")
        return 1
    print(f"pin heights: PASS: {counts['west']} west and {counts['east']} east pins on the edge, layer and height "
          f"of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
