#!/usr/bin/env python3
"""Standard-cell power by unit and group for the full, partial and idle runs, from per-instance results."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist_reader import Netlist

RUNS = ("full", "partial", "idle")
GROUPS = ("clock", "sequential", "combinational")
TOLERANCE = 1e-3

# instance path prefix to unit, first match wins
UNITS = [
    (r"u_pfb\.g_block\[\d+\]\.u_block\.", "memory wrappers, pfb"),
    (r"u_rotator\.u_weights\.", "memory wrappers, rotator"),
    (r"u_corner_turn\.u_(store|operand)\d+\.", "memory wrappers, corner_turn"),
    (r"u_in_stage\.", "in_stage"),
    (r"u_pfb\.", "pfb"),
    (r"u_fft\.", "fft32"),
    (r"u_rotator\.", "rotator"),
    (r"u_corner_turn\.", "corner_turn"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_cmac\[\d+\]\.", "cmac cells"),
    (r"u_packer\.", "dump_packer"),
    (r"u_ring\.", "ring_node"),
    (r"u_tap\.", "tap_ctrl"),
    (r"u_mbist\.", "mbist"),
    (r"u_(clock_ctrl|core_reset|ring_reset)\.", "clock_ctrl and resets"),
]

# clock tree cells take the branch of the nearest gate or mux above them
BRANCHES = [
    (r"u_clock_ctrl\.u_front_gate\.", "front"),
    (r"u_clock_ctrl\.u_filter_gate\.", "filter"),
    (r"u_clock_ctrl\.u_transform_gate\.", "transform"),
    (r"u_clock_ctrl\.u_rotator_gate\.", "rotator"),
    (r"u_clock_ctrl\.u_transpose_gate\.", "transpose"),
    (r"u_clock_ctrl\.u_back_gate\.", "back"),
    (r"u_clock_ctrl\.u_bist_gate\.", "BIST"),
    (r"u_clock_ctrl\.u_core_mux\.", "always-on"),
    (r"u_clock_ctrl\.u_ring_mux\.", "ring"),
    (r"u_clock_ctrl\.u_(test_mux|shift_gate|capture_gate)\.", "test"),
    (r"u_cmac\[\d+\]\.u_cell\.u_operand_gate\.", "cmac operand gates"),
    (r"u_cmac\[\d+\]\.u_cell\.u_gate\.", "cmac accumulate gates"),
    (r"u_cmac\[\d+\]\.u_cell\.u_dump_gate\.", "cmac dump gates"),
    (r".*\.g_cell\.", "unit gates"),
]
ROOT_PORTS = {"core_clk": "always-on", "ring_clk": "ring", "tck": "test"}
BRANCH_ORDER = ["always-on", "front", "filter", "transform", "rotator", "transpose", "back", "BIST",
                "cmac operand gates", "cmac accumulate gates", "cmac dump gates", "unit gates", "ring", "test"]
UNIT_ORDER = ["in_stage", "pfb", "fft32", "rotator", "corner_turn", "crossbar", "cmac cells", "dump_packer",
              "ring_node", "tap_ctrl", "mbist", "clock_ctrl and resets", "memory wrappers, pfb",
              "memory wrappers, rotator", "memory wrappers, corner_turn", "top-level buffers"]


def read_instances(path):
    """Settings, group totals from design_power and (master, group, watts) of every instance."""
    settings = {}
    totals = {}
    instances = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "inst" and len(words) == 7:
            instances[words[1]] = (words[2], words[3], sum(float(value) for value in words[4:7]))
        elif words[0] == "group" and len(words) == 6:
            totals[words[1]] = float(words[5])
        elif words[0] in ("def", "activity", "parasitics"):
            settings[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
    for group in ("total",) + GROUPS + ("macro",):
        if group not in totals:
            raise ValueError(f"{path} gives no {group} total")
    if not instances:
        raise ValueError(f"{path} lists no instances")
    return settings, totals, instances


def match(table, name):
    for pattern, label in table:
        if re.match(pattern, name):
            return label
    return None


def output_nets(netlist, name):
    ways = netlist.directions.get(netlist.cells[name], {})
    return [net for pin, net in netlist.pins[name].items() if ways.get(pin.split("[")[0]) == "output"]


def input_nets(netlist, name):
    ways = netlist.directions.get(netlist.cells[name], {})
    return [net for pin, net in netlist.pins[name].items() if ways.get(pin.split("[")[0]) == "input"]


def clock_branch(netlist, name, cache):
    """Branch of a clock tree cell, found by walking up its input nets to a gate, a mux or a clock port."""
    trail = []
    branch = None
    while branch is None:
        if name in cache:
            branch = cache[name]
            break
        branch = match(BRANCHES, name)
        if branch:
            break
        trail.append(name)
        nets = input_nets(netlist, name)
        if len(nets) != 1:
            raise ValueError(f"clock cell {name} has {len(nets)} inputs and no known gate above it")
        driver, pin = netlist.drivers.get(nets[0], (None, None))
        if driver is None:
            branch = ROOT_PORTS.get(pin)
            if branch is None:
                raise ValueError(f"clock cell {name} hangs from {pin}, which is no clock port")
            break
        name = driver
    for cell in trail:
        cache[cell] = branch
    return branch


def assign_units(netlist, names, groups):
    """Unit of every cell: by name, by the branch for the clock tree, else by the cells it drives."""
    home = {}
    rows = {}
    branches = {}
    for name in names:
        unit = match(UNITS, name)
        if groups[name] == "clock":
            rows[name] = "clock tree, " + clock_branch(netlist, name, branches)
        if unit:
            home[name] = unit
            rows.setdefault(name, unit)

    # unnamed logic belongs where its outputs go, once all of them are placed
    pending = [name for name in names if name not in home and groups[name] != "clock"]
    loads = {name: [load for net in output_nets(netlist, name) for load, _ in netlist.loads.get(net, [])
                    if load is not None and load in groups] for name in pending}
    for strict in (True, False):
        changed = True
        while changed and pending:
            changed = False
            waiting = []
            for name in pending:
                known = [home[load] for load in loads[name] if load in home]
                if known and (not strict or len(known) == len(loads[name])):
                    home[name] = Counter(known).most_common(1)[0][0]
                    changed = True
                else:
                    waiting.append(name)
            pending = waiting

    # what drives only ports or nothing placed goes with its drivers
    changed = True
    while changed and pending:
        changed = False
        waiting = []
        for name in pending:
            drivers = [netlist.drivers.get(net, (None, None))[0] for net in input_nets(netlist, name)]
            known = [home[driver] for driver in drivers if driver in home]
            if known:
                home[name] = Counter(known).most_common(1)[0][0]
                changed = True
            else:
                waiting.append(name)
        pending = waiting
    for name in pending:
        home[name] = "top-level buffers"

    for name in names:
        rows.setdefault(name, home.get(name, "top-level buffers"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the flat netlist the layout wrote")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models, for pin directions")
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, help=f"per-instance result of the {run} run")
    parser.add_argument("--run", required=True, help="name of the layout run, for the table's caption")
    parser.add_argument("--output", required=True, help="table in reStructuredText")
    parser.add_argument("--instances", help="per-instance power of the three runs with their rows, as text")
    args = parser.parse_args()

    try:
        results = {run: read_instances(getattr(args, run)) for run in RUNS}
    except (OSError, ValueError) as problem:
        print(f"power by unit: FAIL: {problem}")
        return 1

    layouts = {run: (result[0].get("def"), result[0].get("parasitics")) for run, result in results.items()}
    if len(set(layouts.values())) != 1:
        print(f"power by unit: FAIL: the runs were analysed on different layouts: {layouts}")
        return 1
    names = sorted(results["full"][2])
    for run in RUNS:
        if sorted(results[run][2]) != names:
            print(f"power by unit: FAIL: the {run} run lists other instances than the full run")
            return 1
        for name in names:
            if results[run][2][name][:2] != results["full"][2][name][:2]:
                print(f"power by unit: FAIL: {name} has another master or group in the {run} run")
                return 1

    # the sums by group must give design_power's totals back
    for run in RUNS:
        totals, instances = results[run][1], results[run][2]
        for group in GROUPS + ("macro",):
            summed = sum(watts for _, kind, watts in instances.values() if kind == group)
            if abs(summed - totals[group]) > TOLERANCE * max(totals[group], 1e-9):
                print(f"power by unit: FAIL: {run} {group} sums to {summed:.6e} W against {totals[group]:.6e} W")
                return 1

    groups = {name: results["full"][2][name][1] for name in names}
    netlist = Netlist(args.netlist, args.models)
    missing = [name for name in names if name not in netlist.cells]
    if missing:
        print(f"power by unit: FAIL: {len(missing)} instances are not in the netlist, such as {missing[0]}")
        return 1
    try:
        rows = assign_units(netlist, [name for name in names if groups[name] != "macro"], groups)
    except ValueError as problem:
        print(f"power by unit: FAIL: {problem}")
        return 1

    table = defaultdict(lambda: {run: 0.0 for run in RUNS})
    by_group = defaultdict(lambda: {run: 0.0 for run in RUNS})
    cells = Counter()
    for name, row in rows.items():
        cells[row] += 1
        for run in RUNS:
            watts = results[run][2][name][2]
            table[row][run] += watts
            by_group[groups[name]][run] += watts
    macros = {run: results[run][1]["macro"] for run in RUNS}
    total = {run: sum(values[run] for values in table.values()) for run in RUNS}

    order = [unit for unit in UNIT_ORDER if unit in table]
    order += ["clock tree, " + branch for branch in BRANCH_ORDER if "clock tree, " + branch in table]
    order += sorted(row for row in table if row not in order)

    def line(label, count, values):
        ratio = f"{100.0 * values['partial'] / values['full']:.1f}" if values["full"] > 0 else "-"
        return [label, str(count) if count else "", f"{values['full'] * 1e3:.3f}", f"{values['partial'] * 1e3:.3f}",
                f"{values['idle'] * 1e3:.3f}", ratio, f"{100.0 * values['partial'] / total['full']:.2f}"]

    header = ["unit or branch", "cells", "full (mW)", "partial (mW)", "idle (mW)", "partial/full (%)",
              "of ratio (points)"]
    body = [line(row, cells[row], table[row]) for row in order]
    body.append(line("total", sum(cells.values()), total))
    groups_body = [line(group, sum(1 for name in rows if groups[name] == group), by_group[group])
                   for group in GROUPS]
    groups_body.append(line("total", len(rows), total))
    memory_line = line("memory macros (left out)", sum(1 for kind in groups.values() if kind == "macro"), macros)[:-1] + ["-"]

    text = [f"By unit, {args.run}, final netlist", ""]
    text += grid(header, body)
    text += ["", f"By group, {args.run}, final netlist", ""]
    text += grid(["group"] + header[1:], groups_body + [memory_line])
    Path(args.output).write_text("\n".join(text) + "\n")

    if args.instances:
        with open(args.instances, "w") as listing:
            for name in sorted(rows):
                values = " ".join(f"{results[run][2][name][2]:.6e}" for run in RUNS)
                listing.write(f"{name} {results['full'][2][name][0]} {groups[name]} {rows[name].replace(' ', '_')} "
                              f"{values}\n")

    print(f"power by unit: {args.run}, full {total['full'] * 1e3:.2f} mW, partial {total['partial'] * 1e3:.2f} mW "
          f"({100.0 * total['partial'] / total['full']:.1f}%), idle {total['idle'] * 1e3:.2f} mW "
          f"({100.0 * total['idle'] / total['full']:.1f}%)")
    return 0


def grid(header, body):
    """A simple reStructuredText table."""
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    cells = lambda row: "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                                  for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, cells(header), rule] + [cells(row) for row in body] + [rule]


if __name__ == "__main__":
    sys.exit(main())
