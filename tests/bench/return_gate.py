"""Whether the !weight_write term of the return register's clock enable can change what the register holds.

u_return_gate in rtl/ring_node.sv clocks return_skipped, return_clipped, return_refused and
return_data only in cycles that load one of them. Every input of the enable and of the two load
conditions is enumerated, with new_req formed as the RTL forms it (it includes !busy). A clock
enable may pass extra edges without changing the register only if no load condition holds in any
of them, and it must pass every edge in which one does.

    python3 tests/bench/return_gate.py
    python3 tests/bench/return_gate.py --enable "without new_req"    another enable judged instead

As a control, an enable without the new_req term must lose a load.
"""

import argparse
import itertools
import sys


def conditions(reloading, busy, changed, settled, done, write):
    new_req = not reloading and not busy and changed and settled
    load_skipped = new_req
    load_data = busy and done and not write
    return new_req, load_skipped, load_data


def enables(new_req, busy, done, write):
    return {
        "rtl": new_req or (busy and done and not write),
        "without !weight_write": new_req or (busy and done),
        "without new_req": busy and done and not write,
    }


def check(name):
    lost = 0
    extra = 0
    for inputs in itertools.product((False, True), repeat=6):
        reloading, busy, changed, settled, done, write = inputs
        new_req, load_skipped, load_data = conditions(*inputs)
        enable = enables(new_req, busy, done, write)[name]
        if (load_skipped or load_data) and not enable:
            lost += 1
        if enable and not (load_skipped or load_data):
            extra += 1
    print(f"enable {name}: {lost} input sets lose a load, {extra} clock an edge that loads nothing")
    return lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--enable", default="without !weight_write", choices=("without !weight_write", "without new_req"))
    arguments = parser.parse_args()

    failed = []
    for name in ("rtl", arguments.enable):
        if check(name):
            failed.append(f"the enable {name} loses a load")
    if not check("without new_req"):
        failed.append("the control, an enable without new_req, loses nothing")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print("PASS: without !weight_write the gate only adds edges in which the return register holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
