#!/usr/bin/env python3
"""Shows the bump rail check passing on an unchanged copy of a layout and failing on broken copies."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from test_own_checks import Cases, run  # noqa: E402

RAILS = ("VDD", "VSS")


def survey(path):
    """Units, M9 track steps, and the line numbers of an M9 strap, an M8 strap and a V8 via of the rails."""
    units = 0
    steps = {}
    cut_v8 = set()
    lines = {}
    section = net = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if line.startswith("UNITS"):
                units = int(words[3])
            elif line.startswith("TRACKS") and words[-2] == "M9":
                steps[words[1]] = int(words[6])
            elif line.startswith(("VIAS", "SPECIALNETS")):
                section = words[0]
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "VIAS" and re.search(r"LAYERS \S+ V8 |RECT V8 ", line):
                cut_v8.add(words[1])
            elif section == "SPECIALNETS" and words:
                net = words[1] if words[0] == "-" else net
                if net not in RAILS or words[0] != "NEW" or words[-1] == ";":
                    continue
                if words[1] in ("M8", "M9") and line.count("(") == 2 and words[-1] == ")" and words[2] != "0":
                    lines.setdefault(words[1], number)
                elif words[-1] in cut_v8:
                    lines.setdefault("V8", number)
    return units, steps, lines


def copy(source, target, number=None, replacement=""):
    with open(source) as reading, open(target, "w") as writing:
        for at, line in enumerate(reading):
            writing.write(replacement if at == number else line)
    return target


def line_at(path, number):
    with open(path) as stream:
        for at, line in enumerate(stream):
            if at == number:
                return line
    raise ValueError(f"{path} has no line {number + 1}")


def moved_strap(line, steps):
    """The strap moved across its run by one M9 track."""
    corners = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
    axis = 0 if corners[1][0] in ("*", corners[0][0]) else 1
    step = steps["X" if axis == 0 else "Y"]

    def shift(match):
        values = [match.group(1), match.group(2)]
        if values[axis] != "*":
            values[axis] = str(int(values[axis]) + step)
        return f"( {values[0]} {values[1]} )"

    return re.sub(r"\(\s*(\S+)\s+(\S+)\s*\)", shift, line)


def moved_pad(text, offset):
    """The abstract with the strap pieces of the first VDD pad moved by offset in x."""
    start = text.index("PIN VDD")
    end = text.index("END VDD", start)
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text[start:end]))
    if not rects:
        raise ValueError("PIN VDD has no RECT")
    first = rects[0]
    pieces = [rect for rect in rects if rect.group(2, 4) == first.group(2, 4)
              and abs(Decimal(rect.group(1)) - Decimal(first.group(1))) < 16]
    body = text[start:end]
    for rect in reversed(pieces):
        x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
        body = body[:rect.start()] + f"RECT {x0 + offset:.3f} {y0:.3f} {x1 + offset:.3f} {y1:.3f} ;" + body[rect.end():]
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF to copy and break")
    parser.add_argument("--lef", required=True, help="abstract of that layout")
    parser.add_argument("--scratch", required=True, help="folder for the copies")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    units, steps, lines = survey(args.layout)
    for needed in ("M8", "M9", "V8"):
        if needed not in lines:
            print(f"FAIL {args.layout} has no {needed} line of VDD or VSS to break")
            return 1
    if not units or set(steps) != {"X", "Y"}:
        print(f"FAIL {args.layout} gives no UNITS or no M9 TRACKS")
        return 1
    cases = Cases()

    def check(layout, lef=args.lef):
        return run("bump_rails.py", layout, "--reference", args.layout, "--lef", lef, "--reference-lef", args.lef)

    # unchanged copies
    same = copy(args.layout, scratch / "unchanged.def")
    same_lef = copy(args.lef, scratch / "unchanged.lef")
    cases.expect("unchanged copy", check(same, same_lef), False)

    # broken layouts
    strap = moved_strap(line_at(args.layout, lines["M9"]), steps)
    cases.expect("an M9 strap moved by one track",
                 check(copy(args.layout, scratch / "m9_strap_moved.def", lines["M9"], strap)), True, r"extra M9 path")
    cases.expect("a V8 via removed",
                 check(copy(args.layout, scratch / "v8_via_removed.def", lines["V8"])), True, r"missing V8 ")
    wire = line_at(args.layout, lines["M8"])
    width = wire.split()[2]
    wider = wire.replace(f"M8 {width} ", f"M8 {int(width) + 2} ", 1)
    cases.expect("an M8 strap two units wider",
                 check(copy(args.layout, scratch / "m8_width_changed.def", lines["M8"], wider)), True, r"extra M8 path")

    # broken abstract
    pad = scratch / "pad_moved.lef"
    pad.write_text(moved_pad(Path(args.lef).read_text(), Decimal(steps["X"]) / units))
    cases.expect("a VDD pad moved in the abstract", check(same, pad), True, r"PIN VDD .*differ")

    # nothing to read
    cases.expect("a missing layout", check(scratch / "no_such_layout.def"), True, r"cannot read")

    print(f"{cases.passed} passed, {cases.failed} failed")
    return 1 if cases.failed else 0


if __name__ == "__main__":
    sys.exit(main())
