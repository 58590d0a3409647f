#!/usr/bin/env python3
"""Standard-cell power at idle and at partial load against full load, from one power result a run."""

import argparse
import re
import sys
from pathlib import Path

LIMITS = {"idle": 15.0, "partial": 50.0}


def read_result(path):
    """Watts by group (total, sequential, combinational, clock, macro, pad) and the run's settings."""
    groups = {}
    settings = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] != "group":
            groups[words[0]] = [float(value) for value in words[1:]]
        elif len(words) >= 2:
            settings[words[0]] = " ".join(words[1:])
    for group in ("total", "macro", "pad"):
        if group not in groups:
            raise ValueError(f"{path} gives no {group} power")
    return groups, settings


def cell_power(groups):
    """Total less the macros and the pads, in W."""
    return groups["total"][3] - groups["macro"][3] - groups["pad"][3]


def window(path):
    """The measured window that the simulation reported beside the result, if any."""
    note = Path(path).with_suffix(".window")
    if not note.exists():
        return ""
    match = re.search(r"from_ps=(\d+) to_ps=(\d+) cycles=(\d+)", note.read_text())
    return f", {match.group(3)} cycles from {int(match.group(1)) / 1e6:.3f} us" if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="result of the full-load run")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle-max-pct", type=float, default=LIMITS["idle"])
    parser.add_argument("--partial-max-pct", type=float, default=LIMITS["partial"])
    parser.add_argument("--partial-aim-pct", type=float, help="a lower share that is reported, not required")
    parser.add_argument("--reference-full", help="a result whose full-load cell power this one must not exceed")
    parser.add_argument("--reference-idle", help="a result whose idle cell power this one must not exceed")
    parser.add_argument("--reference-partial", help="a result whose partial-load cell power this one must not exceed")
    parser.add_argument("--reference-full-mw", type=float, help="a recorded full-load cell power in mW, in place of a result")
    parser.add_argument("--reference-idle-mw", type=float, help="a recorded idle cell power in mW, in place of a result")
    args = parser.parse_args()

    try:
        results = {name: read_result(path) for name, path in
                   (("full", args.full), ("idle", args.idle), ("partial", args.partial))}
    except (OSError, ValueError) as problem:
        print(f"power ratio: FAIL: {problem}")
        return 1

    settings = {name: (result[1].get("def"), result[1].get("parasitics")) for name, result in results.items()}
    if len(set(settings.values())) != 1:
        print(f"power ratio: FAIL: the runs were analysed on different layouts or parasitics: {settings}")
        return 1
    full = cell_power(results["full"][0])
    if full <= 0.0:
        print(f"power ratio: FAIL: full-load cell power is {full * 1e3:.3f} mW")
        return 1

    layout, parasitics = settings["full"]
    print(f"power ratio: {layout}, typical corner, {parasitics}, macros left out")
    print(f"power ratio: full load {full * 1e3:.2f} mW{window(args.full)}")
    failed = False
    for name, path, limit in (("idle", args.idle, args.idle_max_pct), ("partial", args.partial, args.partial_max_pct)):
        power = cell_power(results[name][0])
        share = 100.0 * power / full
        verdict = "ok" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power ratio: {verdict}: {name} {power * 1e3:.2f} mW, {share:.1f}% of full load against "
              f"{limit:g}%{window(path)}")
        if name == "partial" and args.partial_aim_pct is not None:
            reached = "reached" if share <= args.partial_aim_pct else "not reached"
            print(f"power ratio: aim {args.partial_aim_pct:g}% {reached}: partial {share:.3f}%")

    # the reference's figures are compared unrounded
    references = {}
    recorded = {"full": args.reference_full_mw, "idle": args.reference_idle_mw}
    for name, path in (("full", args.reference_full), ("idle", args.reference_idle), ("partial", args.reference_partial)):
        if recorded.get(name) is not None:
            if path is not None:
                print(f"power ratio: FAIL: {name} has both a reference result and a recorded figure")
                return 1
            reference = recorded[name] * 1e-3
            path = "the recorded figure"
        elif path is None:
            continue
        else:
            try:
                reference = cell_power(read_result(path)[0])
            except (OSError, ValueError) as problem:
                print(f"power ratio: FAIL: {problem}")
                return 1
        references[name] = reference
        power = cell_power(results[name][0])
        verdict = "ok" if power <= reference else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power ratio: {verdict}: {name} {power * 1e3:.4f} mW against {reference * 1e3:.4f} mW of {path}")
    if "full" in references and "partial" in references:
        print(f"power ratio: partial share {100.0 * cell_power(results['partial'][0]) / full:.3f}% against the "
              f"reference's {100.0 * references['partial'] / references['full']:.3f}%, reported only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
