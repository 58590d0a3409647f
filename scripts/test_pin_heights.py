#!/usr/bin/env python3
"""Shows the pin height check passing on an unchanged copy of release 1.0's layout and failing on altered copies."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_heights import Broken, edge_shapes, read_layout  # noqa: E402
from test_own_checks import Cases, run  # noqa: E402

MOVED_TRACKS = 3
PLACEMENT = re.compile(r"\b(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def survey(path, names):
    """Line numbers of the PINS section's ends, and of the first LAYER and placement line of each named pin."""
    lines = {}
    steps = {}
    pins = None
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if not words:
                continue
            if words[:2] == ["TRACKS", "Y"] and "STEP" in words and "LAYER" in words:
                steps.setdefault(words[words.index("LAYER") + 1], int(words[words.index("STEP") + 1]))
            elif words[0] == "PINS":
                pins = [number]
            elif words[:2] == ["END", "PINS"]:
                pins.append(number)
                break
            elif pins is not None:
                if words[0] == "-":
                    pin = words[1] if words[1] in names else None
                if pin and "LAYER" in words:
                    lines.setdefault((pin, "layer"), number)
                if pin and PLACEMENT.search(line):
                    lines.setdefault((pin, "placement"), number)
    return pins, lines, steps


def copy(source, target, changes=None):
    """A copy of source with the lines of changes replaced, None dropping a line."""
    changes = changes or {}
    with open(source) as reading, open(target, "w") as writing:
        for number, line in enumerate(reading):
            line = changes.get(number, line)
            if line is not None:
                writing.write(line)
    return target


def line_at(path, number):
    with open(path) as stream:
        for at, line in enumerate(stream):
            if at == number:
                return line
    raise ValueError(f"{path} has no line {number + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="final DEF of release 1.0, to copy and alter")
    parser.add_argument("--scratch", required=True, help="folder for the copies")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    # the first west and the first east pin of the reference
    try:
        die, pins = read_layout(args.reference)
    except Broken as problem:
        print(f"FAIL cannot read {args.reference}: {problem}")
        return 1
    chosen = {}
    for name, shapes in pins.items():
        found = edge_shapes(die, shapes)
        if len(found) == 1:
            chosen.setdefault(found[0][0], (name, found[0][1]))
    if set(chosen) != {"west", "east"}:
        print(f"FAIL {args.reference} has no west or no east pin to alter")
        return 1
    (west, west_layer), (east, east_layer) = chosen["west"], chosen["east"]
    spare = next(name for name in pins if name not in (west, east))
    section, lines, steps = survey(args.reference, {west, east, spare})
    for needed in ((west, "placement"), (east, "layer"), (spare, "placement")):
        if needed not in lines:
            print(f"FAIL pin {needed[0]} of {args.reference} has no {needed[1]} line to alter")
            return 1
    if west_layer not in steps or not re.fullmatch(r"M\d+", east_layer):
        print(f"FAIL {args.reference} gives no Y TRACKS on {west_layer}, or {east_layer} is not a metal layer")
        return 1
    cases = Cases()

    def check(layout, reference=args.reference):
        return run("pin_heights.py", layout, "--reference", reference)

    # unchanged copy
    same = copy(args.reference, scratch / "unchanged.def")
    cases.expect("unchanged copy", check(same), False, r"PASS: \d+ west and \d+ east pins")

    # a west pin moved up by a few tracks
    rise = MOVED_TRACKS * steps[west_layer]
    line = line_at(args.reference, lines[(west, "placement")])
    moved = PLACEMENT.sub(lambda match: f"{match.group(1)} ( {match.group(2)} {int(match.group(3)) + rise} )", line,
                          count=1)
    cases.expect(f"west pin {west} moved up by {MOVED_TRACKS} {west_layer} tracks",
                 check(copy(args.reference, scratch / "west_pin_moved.def", {lines[(west, "placement")]: moved})),
                 True, r"(?s)west pin %s at y .*: 1 finding on" % re.escape(west))

    # an east pin two layers higher
    other = f"M{int(east_layer[1:]) + 2}"
    line = line_at(args.reference, lines[(east, "layer")])
    raised = re.sub(r"\bLAYER\s+%s\b" % east_layer, f"LAYER {other}", line, count=1)
    cases.expect(f"east pin {east} on {other}",
                 check(copy(args.reference, scratch / "east_pin_layer.def", {lines[(east, "layer")]: raised})),
                 True, r"(?s)east pin %s on %s against %s.*: 1 finding on" % (re.escape(east), other, east_layer))

    # inputs that cannot be read or hold no pins
    line = line_at(args.reference, lines[(spare, "placement")])
    garbled = PLACEMENT.sub(lambda match: f"{match.group(1)} ( {match.group(2)} y )", line, count=1)
    cases.expect(f"pin {spare} with an unreadable point",
                 check(copy(args.reference, scratch / "unreadable_pin.def", {lines[(spare, "placement")]: garbled})),
                 True, r"cannot read .*unreadable point")
    start, end = section
    emptied = {number: None for number in range(start + 1, end)}
    emptied[start] = "PINS 0 ;\n"
    cases.expect("no pins", check(copy(args.reference, scratch / "no_pins.def", emptied)), True,
                 r"has no pin on the west or east edge")
    cases.expect("a missing layout", check(scratch / "no_such_layout.def"), True, r"cannot read")
    cases.expect("a missing reference", check(same, scratch / "no_such_reference.def"), True, r"cannot read")

    print(f"{cases.passed} passed, {cases.failed} failed")
    return 1 if cases.failed else 0


if __name__ == "__main__":
    sys.exit(main())
