#!/usr/bin/env python3
"""Runs the placement check on a row's reference arrangement and on broken ones; each must end as expected."""

import argparse
import filecmp
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"
CHECKS = ("lef", "placement", "bumps", "ring", "overlap")
UNREAD = {"bumps", "ring", "overlap"}

# each row's reference and the broken placements made from it by hand
ROWS = {
    "release": ("placement_reference.txt", [
        ("shifted", "placement_shifted.txt", {"bumps"}),
        ("all upright", "placement_all_upright.txt", {"bumps"}),
        ("overlap", "placement_overlap.txt", {"ring", "overlap"}),
    ]),
    "compact": ("placement_compact.txt", [
        ("shifted", "placement_compact_shifted.txt", {"bumps"}),
        ("alternating at 200 um", "placement_alternate_200.txt", {"bumps"}),
        ("overlap", "placement_compact_overlap.txt", {"ring", "overlap"}),
    ]),
}


def run(lef, placement, *options):
    command = [sys.executable, str(HERE / "place_twelve.py"), str(lef), str(placement), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failed_checks(text):
    return {check for check in CHECKS if re.search(r"^%s: FAIL" % check, text, re.M)}


def without_pin(text, pattern):
    return re.sub(r"^\s*PIN (%s)\s*$.*?^\s*END \1\s*$\n" % pattern, "", text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--row", choices=sorted(ROWS), default="release",
                        help="the row whose reference and broken placements are run")
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()

    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    try:
        abstract = Path(args.lef).read_text()
    except OSError as error:
        print("FAIL cannot read %s (%s)" % (args.lef, error.strerror))
        return 1
    reference_name, placed_cases = ROWS[args.row]
    reference = CASES / reference_name

    # broken inputs made from the good ones
    broken = {
        "no_ring_out.lef": without_pin(abstract, r"ring_out_\S+"),
        "no_vss.lef": without_pin(abstract, "VSS"),
        "bad_size.lef": re.sub(r"SIZE (\S+) BY", r"SIZE \1", abstract, count=1),
        "placement_turned.txt": re.sub(r"^(u_slice3 \S+ \S+) \S+$", r"\1 R90", reference.read_text(),
                                       count=1, flags=re.M),
    }
    for name, text in broken.items():
        original = reference.read_text() if name.endswith(".txt") else abstract
        if text == original:
            print("FAIL %s could not be made from the good input" % name)
            return 1
        (scratch / name).write_text(text)

    written = scratch / "placement_written.txt"
    cases = [
        ("reference", (args.lef, reference), set()),
        ("written reference", (args.lef, written, "--write-reference"), set()),
        *[(name, (args.lef, CASES / placement), expected) for name, placement, expected in placed_cases],
        ("turned", (args.lef, scratch / "placement_turned.txt"), {"placement"} | UNREAD),
        ("no placement", (args.lef, scratch / "missing.txt"), {"placement"} | UNREAD),
        ("no ring_out", (scratch / "no_ring_out.lef", reference), {"lef"} | UNREAD),
        ("no VSS", (scratch / "no_vss.lef", reference), {"lef"} | UNREAD),
        ("bad SIZE", (scratch / "bad_size.lef", reference), {"lef"} | UNREAD),
        ("no abstract", (scratch / "missing.lef", reference), {"lef"} | UNREAD),
    ]

    passed = failed = 0
    for name, words, expected in cases:
        code, text = run(*words)
        verdict = "PLACEMENT FAIL" if expected else "PLACEMENT PASS"
        got = failed_checks(text)
        good = (code != 0) == bool(expected) and got == expected and text.rstrip().endswith(verdict)
        if name == "written reference" and not filecmp.cmp(written, reference, shallow=False):
            good = False
            text += "\nthe written arrangement differs from %s" % reference
        if good:
            passed += 1
            print("ok %s%s" % (name, ": fails on " + ", ".join(sorted(expected)) if expected else ""))
        else:
            failed += 1
            print("FAIL %s: exit %d, failed %s, expected %s" % (
                name, code, ", ".join(sorted(got)) or "nothing", ", ".join(sorted(expected)) or "nothing"))
            print("  " + "\n  ".join(text.strip().splitlines()))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
