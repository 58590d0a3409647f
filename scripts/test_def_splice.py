#!/usr/bin/env python3
"""Feed def_splice.py a sound pair of DEFs, then one fault at a time, each of which must stop it."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.013 -0.009 0.013 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.013 -0.009 0.013 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.013 0.009 0.013 ;
END VIA23
END LIBRARY
"""

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 3 ;
    - u1 INVx1 + PLACED ( 500 540 ) N ;
    - u2 INVx1 + PLACED ( 2500 540 ) N ;
    - u3 INVx1 + PLACED ( 1500 2700 ) FS ;
END COMPONENTS
PINS 1 ;
    - in + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -40 ) ( 9 40 )
        + PLACED ( 1000 40 ) N ;
END PINS
"""

SUPPLY = """    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 5000 0 )
      NEW M2 72 + SHAPE FOLLOWPIN ( 0 2700 ) ( 5000 2700 ) ;
"""

# held nets a and c as regular wiring, changed net b stripped
PATCHED_NETS = """    - a ( PIN in ) ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 1000 40 ) ( * 1000 )
      NEW M2 ( 1000 1000 ) VIA23
      NEW M1 ( 3000 1000 ) VIA12 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - c ( u3 Y ) ( u1 B ) + USE SIGNAL
      + ROUTED M3 ( 2000 500 ) ( * 2500 )
      NEW M2 ( 2000 500 ) VIA23
      NEW M3 ( 2000 2500 ) RECT ( -9 0 9 40 ) ;
"""

# the held route's output: a and c special with the same shapes, b routed
ROUTED_SPECIAL = """    - a ( PIN in ) + USE SIGNAL
      + ROUTED M2 18 ( 991 1000 ) ( 3009 1000 )
      NEW M3 18 ( 1000 31 ) ( 1000 1009 )
      NEW M2 0 ( 1000 1000 ) VIA23
      NEW M1 0 ( 3000 1000 ) VIA12 ;
    - c + USE SIGNAL
      + ROUTED M3 18 ( 2000 491 ) ( 2000 2509 )
      NEW M3 18 ( 2000 2500 ) ( 2000 2540 )
      NEW M2 0 ( 2000 500 ) VIA23 ;
"""

ROUTED_NETS = """    - a ( PIN in ) ( u1 A ) ( u2 A ) + USE SIGNAL ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 2500 1500 ) ( 3100 * )
      NEW M3 ( 2500 1500 ) ( * 2700 )
      NEW M2 ( 2500 1500 ) VIA23
      NEW M1 ( 3100 1500 ) VIA12
      NEW M2 ( 2500 2700 ) VIA23 ;
    - c ( u3 Y ) ( u1 B ) + USE SIGNAL ;
"""


def design(special, nets, head=HEAD):
    return "%sSPECIALNETS %d ;\n%sEND SPECIALNETS\nNETS %d ;\n%sEND NETS\nEND DESIGN\n" % (
        head, special.count("    - "), special, nets.count("    - "), nets)


def small_pair():
    patched = design(SUPPLY, PATCHED_NETS)
    routed = design(SUPPLY + ROUTED_SPECIAL, ROUTED_NETS)
    return patched, routed, "b\n"


def entry_span(text, section, name):
    start = text.index("\n%s " % section) + 1
    end = text.index("\nEND %s" % section, start)
    match = re.compile(r"^    - %s .*?;\n" % re.escape(name), re.M | re.S).search(text, start, end)
    if not match:
        raise SystemExit("no entry %s in %s" % (name, section))
    return match.start(), match.end()


def held_name(routed, changed):
    # the first special net that holds a wire and is not a supply
    start = routed.index("\nSPECIALNETS ")
    for match in re.finditer(r"^    - (\S+) .*?;\n", routed[start:], re.M | re.S):
        if "+ ROUTED" in match.group(0) and "+ USE SIGNAL" in match.group(0) and match.group(1) not in changed:
            return match.group(1)
    raise SystemExit("no held net with wire in the routed DEF")


def move_held(patched, routed, changed):
    # one wire of a held net one track over
    name = held_name(routed, changed)
    start, end = entry_span(routed, "SPECIALNETS", name)
    entry = routed[start:end]
    moved = re.sub(r"(\+ ROUTED \S+ \d+ \( )(\d+)( \d+ \) \( )(\d+)",
                   lambda m: m.group(1) + str(int(m.group(2)) + 36) + m.group(3) + str(int(m.group(4)) + 36),
                   entry, count=1)
    return patched, routed[:start] + moved + routed[end:], changed


def drop_net(patched, routed, changed):
    # a held net left out of the routed DEF's nets
    name = held_name(routed, changed)
    start, end = entry_span(routed, "NETS", name)
    return patched, routed[:start] + routed[end:], changed


def move_component(patched, routed, changed):
    start = routed.index("\nCOMPONENTS ")
    match = re.compile(r"(PLACED \( )(\d+)").search(routed, start)
    return patched, routed[:match.start(2)] + str(int(match.group(2)) + 54) + routed[match.end(2):], changed


def unroute_changed(patched, routed, changed):
    name = changed.split()[0]
    start, end = entry_span(routed, "NETS", name)
    entry = routed[start:end]
    return patched, routed[:start] + entry[:entry.index("\n      + ROUTED")] + " ;\n" + routed[end:], changed


def rewire_changed(patched, routed, changed):
    # the changed net gains a pin in the routed DEF
    name = changed.split()[0]
    start, end = entry_span(routed, "NETS", name)
    entry = routed[start:end]
    first = entry.index(" ( ")
    return patched, routed[:start] + entry[:first] + " ( extra A )" + entry[first:] + routed[end:], changed


def touch_supply(patched, routed, changed):
    start = routed.index("\nSPECIALNETS ")
    match = re.compile(r"\( (\d+) (\d+) \)").search(routed, start)
    return patched, routed[:match.start(1)] + str(int(match.group(1)) + 2) + routed[match.end(1):], changed


def unknown_change(patched, routed, changed):
    return patched, routed, changed + "no_such_net\n"


FAULTS = [
    ("held net moved", move_held, "moved"),
    ("net missing", drop_net, "missing from the routed DEF"),
    ("component moved", move_component, "COMPONENTS"),
    ("changed net unrouted", unroute_changed, "has no wiring"),
    ("changed net rewired", rewire_changed, "other connections"),
    ("supply touched", touch_supply, "special net"),
    ("unknown net listed", unknown_change, "not in the patched DEF"),
]


def run(scratch, name, patched, routed, changed, lefs):
    folder = os.path.join(scratch, name.replace(" ", "_"))
    os.makedirs(folder, exist_ok=True)
    paths = []
    for file_name, text in (("patched.def", patched), ("routed.def", routed), ("changed.txt", changed)):
        paths.append(os.path.join(folder, file_name))
        with open(paths[-1], "w") as out:
            out.write(text)
    output = os.path.join(folder, "spliced.def")
    if os.path.exists(output):
        os.remove(output)
    command = [sys.executable, os.path.join(HERE, "def_splice.py"), *paths, "-o", output]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", help="a real pair instead of the small one: the patched DEF")
    parser.add_argument("--routed", help="the held route's DEF of that pair")
    parser.add_argument("--changed", help="its list of changed nets")
    parser.add_argument("--lef", action="append", help="technology LEF of that pair")
    parser.add_argument("--scratch", help="folder for the cases, kept")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as temporary:
        scratch = args.scratch or temporary
        os.makedirs(scratch, exist_ok=True)
        if args.patched:
            patched = open(args.patched).read()
            routed = open(args.routed).read()
            changed = open(args.changed).read()
            lefs = args.lef
        else:
            patched, routed, changed = small_pair()
            lefs = [os.path.join(scratch, "tech.lef")]
            with open(lefs[0], "w") as out:
                out.write(LEF)

        passed = failed = 0
        result, output = run(scratch, "sound pair", patched, routed, changed, lefs)
        sound = result.returncode == 0 and os.path.exists(output)
        if sound:
            spliced = open(output).read()
            names = changed.split()
            for name in names:
                start, end = entry_span(spliced, "NETS", name)
                routed_start, routed_end = entry_span(routed, "NETS", name)
                sound = sound and spliced[start:end] == routed[routed_start:routed_end]
            kept = spliced
            for name in names:
                start, end = entry_span(kept, "NETS", name)
                patched_start, patched_end = entry_span(patched, "NETS", name)
                kept = kept[:start] + patched[patched_start:patched_end] + kept[end:]
            sound = sound and kept == patched
        if sound:
            print("PASS sound pair: spliced, and all else as in the patched DEF")
            passed += 1
        else:
            print("FAIL sound pair: exit %d\n%s%s" % (result.returncode, result.stdout, result.stderr))
            failed += 1

        for name, fault, expected in FAULTS:
            bad_patched, bad_routed, bad_changed = fault(patched, routed, changed)
            if (bad_patched, bad_routed, bad_changed) == (patched, routed, changed):
                print("FAIL %s: the fault could not be made" % name)
                failed += 1
                continue
            result, output = run(scratch, name, bad_patched, bad_routed, bad_changed, lefs)
            message = (result.stdout + result.stderr).strip()
            if result.returncode != 0 and expected in message and not os.path.exists(output):
                print("PASS %s: %s" % (name, message.splitlines()[-1]))
                passed += 1
            else:
                print("FAIL %s: exit %d, expected '%s'\n%s" % (name, result.returncode, expected, message))
                failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
