#!/usr/bin/env python3
"""Feed the floorplan check a placed DEF with one fault at a time; each must fail for that fault."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def move_pin(text, pin):
    # onto the east edge, at the same height
    east = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text).group(1))
    pattern = re.compile(r"(- %s \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )\w+" % re.escape(pin), re.S)
    return pattern.sub(lambda m: m.group(1) + str(east) + m.group(3) + "W", text, count=1)


def turn_memory(text, name):
    # pins turned away from the shared channel
    flips = {"N": "FN", "FN": "N", "FS": "S", "S": "FS"}
    pattern = re.compile(r"(- %s \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)" % re.escape(name))
    return pattern.sub(lambda m: m.group(1) + flips[m.group(2)], text, count=1)


def break_chain(text):
    # one scan flop's scan input left open
    return re.sub(r"\( (\S+) SI \) ", "", text, count=1)


def faults(turned):
    return [
        ("pin moved", lambda text: move_pin(text, "in_valid"), "pin in_valid is on the E edge"),
        ("memory turned", lambda text: turn_memory(text, turned), "turns its pins away"),
        ("chain broken", break_chain, "chain"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--avoided")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--turned", default="u_rotator.u_weights.u_macro",
                        help="the memory that the fault turns, one that shares its channel")
    # after --, options that the check takes for this floorplan
    arguments = sys.argv[1:]
    options = arguments[arguments.index("--") + 1:] if "--" in arguments else []
    args = parser.parse_args(arguments[:arguments.index("--")] if "--" in arguments else arguments)

    os.makedirs(args.scratch, exist_ok=True)
    original = open(args.def_file).read()
    passed = failed = 0
    for name, fault, expected in faults(args.turned):
        broken = fault(original)
        if broken == original:
            print("FAIL %s: the fault could not be made" % name)
            failed += 1
            continue
        path = os.path.join(args.scratch, name.replace(" ", "_") + ".def")
        open(path, "w").write(broken)
        command = [sys.executable, os.path.join(HERE, "check_floorplan.py"), path, "--platform", args.platform]
        if args.avoided:
            command += ["--avoided", args.avoided]
        command += options
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 and expected in result.stdout:
            print("ok %s" % name)
            passed += 1
        else:
            print("FAIL %s: the check returned %d\n%s" % (name, result.returncode, result.stdout))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
