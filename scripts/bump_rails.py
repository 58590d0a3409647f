#!/usr/bin/env python3
"""Holds a layout to the bump pads and the M8/M9 supply rails of a reference layout, shape for shape."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

RAILS = ("VDD", "VSS")
LAYERS = ("M8", "M9")
CUTS = ("V7", "V8")
SHOWN = 5


class Broken(Exception):
    pass


def words(stream, end):
    for line in stream:
        if line.startswith(end):
            return
        yield from line.split()
    raise Broken(f"no {end}")


def via_table(stream):
    table = {}
    for chunk in " ".join(words(stream, "END VIAS")).split(";"):
        tokens = chunk.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        body = tokens[2:]
        if "LAYERS" in body:
            at = body.index("LAYERS") + 1
            layers = body[at:at + 3]
        else:
            layers = [body[at + 1] for at, word in enumerate(body[:-1]) if word in ("RECT", "POLYGON")]
        metals = tuple(dict.fromkeys(layer for layer in layers if not re.fullmatch(r"V\d+", layer)))
        cuts = tuple(dict.fromkeys(layer for layer in layers if re.fullmatch(r"V\d+", layer)))
        table[tokens[1]] = (metals, cuts, " ".join(body))
    return table


def via_layers(name, layer, table):
    if name in table:
        return table[name][:2]
    # vias of the technology LEF are not in VIAS, and the layout tool writes them on their lower layer
    number = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    return (layer, "Pad" if number == 9 else f"M{number + 1}"), (f"V{number}",)


def clauses(tokens):
    """Statements of the special nets, with SHAPE, STYLE and MASK dropped from the wiring."""
    clause = []
    plus = skip = False
    for word in tokens:
        if skip:
            skip = False
        elif plus:
            plus = False
            if word in ("SHAPE", "STYLE", "MASK"):
                skip = True
            else:
                yield clause
                clause = [word]
        elif word == "+":
            plus = True
        elif word == "MASK":
            skip = True
        elif word in ("NEW", "-", ";"):
            yield clause
            clause = [word]
        else:
            clause.append(word)
    yield clause


def point(values, last):
    return tuple(last[k] if value == "*" else int(value) for k, value in enumerate(values[:2])) + \
        tuple(int(value) for value in values[2:3])


def points(tokens, scale):
    found = []
    at = None
    for match in re.finditer(r"\(([^()]*)\)", " ".join(tokens)):
        at = point(match.group(1).split(), at)
        found.append(tuple(Fraction(value, scale) for value in at))
    return tuple(found)


def path_shape(width, piece, scale):
    piece = tuple(tuple(Fraction(value, scale) for value in at) for at in piece)
    return "path", Fraction(int(width), scale), min(piece, piece[::-1])


def wiring(layer, width, body, scale, table):
    """Wires and vias of one path, following the layer through each via."""
    piece = []
    at = None
    k = 0
    while k < len(body):
        if body[k] == "(":
            end = body.index(")", k)
            at = point(body[k + 1:end], at)
            piece.append(at)
            k = end + 1
            continue
        name = body[k]
        array = ()
        if body[k + 1:k + 2] == ["DO"]:
            array = (body[k + 2], body[k + 4], body[k + 6], body[k + 7])
            k += 7
        k += 1
        metals, cuts = via_layers(name, layer, table)
        if set(metals) & set(LAYERS):
            yield "-".join(cuts), ("via", name, tuple(Fraction(value, scale) for value in at or ()), array)
        if len(piece) > 1 and layer in LAYERS:
            yield layer, path_shape(width, piece, scale)
        if layer in metals and len(metals) == 2:
            layer = metals[1 - metals.index(layer)]
        piece = [at] if at else []
    if len(piece) > 1 and layer in LAYERS:
        yield layer, path_shape(width, piece, scale)


def special(tokens, scale, table):
    rails = {rail: {} for rail in RAILS}
    net = None
    for clause in clauses(tokens):
        if not clause:
            continue
        word = clause[0]
        if word == "-":
            net = clause[1] if clause[1] in RAILS else None
            continue
        if word == ";":
            net = None
            continue
        if net is None:
            continue
        shapes = rails[net]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            body = clause[2:] if word == "SHIELD" else clause[1:]
            if len(body) < 2:
                continue
            for label, shape in wiring(body[0], body[1], body[2:], scale, table):
                shapes.setdefault(label, set()).add(shape)
        elif word in ("RECT", "POLYGON") and clause[1] in LAYERS:
            corners = points(clause[2:], scale)
            if word == "RECT":
                (xa, ya), (xb, yb) = corners[:2]
                corners = ((min(xa, xb), min(ya, yb)), (max(xa, xb), max(ya, yb)))
            shapes.setdefault(clause[1], set()).add((word.lower(), 0, corners))
    return rails


def read_def(path):
    scale = die = table = rails = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                if scale is None:
                    raise Broken("DIEAREA before UNITS")
                die = points(line.split()[1:-1], scale)
            elif line.startswith("VIAS"):
                table = via_table(stream)
            elif line.startswith("SPECIALNETS"):
                if scale is None or table is None:
                    raise Broken("SPECIALNETS before UNITS or without VIAS")
                rails = special(words(stream, "END SPECIALNETS"), scale, table)
                break
    for name, value in (("UNITS", scale), ("DIEAREA", die), ("VIAS", table), ("SPECIALNETS", rails)):
        if value is None:
            raise Broken(f"no {name}")
    return die, table, rails


def read_pins(path):
    """Shapes of the supply pins of an abstract as (layer, shape), in um."""
    pins = {}
    pin = layer = None
    statement = []
    with open(path) as stream:
        for line in stream:
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            if tokens[0] == "PIN" and tokens[1:2] and tokens[1] in RAILS:
                pin, layer = tokens[1], "none"
                pins[pin] = set()
            elif pin and tokens[:2] == ["END", pin]:
                pin = None
            elif pin and tokens[0] == "LAYER":
                layer = tokens[1]
            elif pin and (statement or tokens[0] in ("RECT", "POLYGON", "VIA")):
                statement += tokens
                if ";" in statement:
                    pins[pin].add(pin_shape(statement[:statement.index(";")], layer))
                    statement = []
    return pins


def pin_shape(statement, layer):
    kind, *values = statement
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        if kind == "VIA":
            return values[-1], ("via", values[-1], tuple(Decimal(value) for value in values[:2]), ())
        numbers = [Decimal(value) for value in values]
    except (InvalidOperation, IndexError):
        raise Broken(f"unreadable {' '.join(statement)}")
    corners = tuple(zip(numbers[0::2], numbers[1::2]))
    if kind == "RECT":
        (xa, ya), (xb, yb) = corners[:2]
        corners = ((min(xa, xb), min(ya, yb)), (max(xa, xb), max(ya, yb)))
    return layer, (kind.lower(), 0, corners)


def um(value):
    return format(Decimal(value.numerator) / value.denominator, "f") if isinstance(value, Fraction) else str(value)


def describe(label, shape):
    if shape[0] == "via":
        _, name, at, array = shape
        text = f"{label} {name} at ({' '.join(map(um, at))})"
        return text + (" DO {} BY {} STEP {} {}".format(*array) if array else "")
    kind, width, corners = shape
    text = " ".join("(" + " ".join(map(um, corner)) + ")" for corner in corners)
    return f"{label} {kind} {text}" + (f" width {um(width)}" if kind == "path" else "")


def compare(title, layout, reference, labels, noun):
    """One ok or FAIL line for a group of shape sets, with the first differing shapes after a FAIL."""
    counts = ", ".join(f"{label} {len(layout.get(label, ()))} {noun(label)}" for label in labels)
    lines = []
    for label in labels:
        for side, shapes in (("layout", layout), ("reference", reference)):
            if not shapes.get(label):
                lines.append(f"bump rails:   the {side} has no {title} {label} {noun(label)}")
        missing = sorted(reference.get(label, set()) - layout.get(label, set()), key=repr)
        extra = sorted(layout.get(label, set()) - reference.get(label, set()), key=repr)
        lines += [f"bump rails:   missing {describe(label, shape)}" for shape in missing[:SHOWN]]
        lines += [f"bump rails:   extra {describe(label, shape)}" for shape in extra[:SHOWN]]
        if len(missing) + len(extra) > 2 * SHOWN:
            lines.append(f"bump rails:   {len(missing)} missing and {len(extra)} extra on {label} in all")
    if lines:
        verdict = "incomplete" if "has no" in " ".join(lines) else "differ from the reference"
        print(f"bump rails: FAIL: {title} {counts} {verdict}")
        print("\n".join(lines))
        return False
    print(f"bump rails: ok: {title} {counts} equal")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF of the layout under check")
    parser.add_argument("--reference", required=True, help="final DEF of the reference layout")
    parser.add_argument("--lef", help="abstract of the layout, with the bump pads as supply pins")
    parser.add_argument("--reference-lef", help="abstract of the reference layout")
    args = parser.parse_args()
    if bool(args.lef) != bool(args.reference_lef):
        print("bump rails: FAIL: --lef and --reference-lef go together")
        return 1

    views = {}
    for side, path in (("layout", args.layout), ("reference", args.reference)):
        try:
            views[side] = read_def(path)
        except (OSError, Broken, ValueError, IndexError, TypeError) as problem:
            print(f"bump rails: FAIL: cannot read {path}: {problem}")
            return 1
    (die, table, rails), (reference_die, reference_table, reference_rails) = views["layout"], views["reference"]
    good = True

    # die area
    if die == reference_die:
        print(f"bump rails: ok: die area {' '.join(um(value) for corner in die for value in corner)} equal")
    else:
        good = False
        print(f"bump rails: FAIL: die area {' '.join(um(value) for corner in die for value in corner)} against "
              f"{' '.join(um(value) for corner in reference_die for value in corner)} in the reference")

    # rails and their vias
    for rail in RAILS:
        labels = sorted(set(LAYERS) | set(CUTS) | set(rails[rail]) | set(reference_rails[rail]),
                        key=lambda label: (label[0] != "M", label))
        good &= compare(rail, rails[rail], reference_rails[rail], labels,
                        lambda label: "shapes" if label in LAYERS else "vias")
    used = {shape[1] for shapes in list(rails.values()) + list(reference_rails.values())
            for group in shapes.values() for shape in group if shape[0] == "via"}
    for name in sorted(used):
        if table.get(name, [None])[-1] != reference_table.get(name, [None])[-1]:
            good = False
            print(f"bump rails: FAIL: via {name} is defined differently in the reference")

    # supply pins of the abstracts
    if args.lef:
        try:
            pins, reference_pins = read_pins(args.lef), read_pins(args.reference_lef)
        except (OSError, Broken, ValueError) as problem:
            print(f"bump rails: FAIL: cannot read the abstracts: {problem}")
            return 1
        for rail in RAILS:
            if rail not in pins or rail not in reference_pins:
                good = False
                print(f"bump rails: FAIL: {args.lef if rail not in pins else args.reference_lef} has no PIN {rail}")
                continue
            layers = sorted({shape[0] for shape in pins[rail] | reference_pins[rail]}) or list(LAYERS[1:])
            group = {layer: {shape for label, shape in pins[rail] if label == layer} for layer in layers}
            reference_group = {layer: {shape for label, shape in reference_pins[rail] if label == layer}
                               for layer in layers}
            good &= compare(f"PIN {rail}", group, reference_group, layers, lambda label: "pin shapes")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
