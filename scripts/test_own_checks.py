#!/usr/bin/env python3
"""Shows each of the project's own checks passing on a good input and failing on a bad one.

It also writes the broken netlists that the simulation self-tests of the Makefile run.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(script, *words):
    result = subprocess.run([sys.executable, str(HERE / script), *map(str, words)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Cases:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, outcome, fails, says=None):
        code, text = outcome
        good = (code != 0) == fails and (says is None or re.search(says, text))
        if good:
            self.passed += 1
            print(f"ok {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: exit {code}, expected {'a failure' if fails else 'a pass'}"
                  + (f" saying '{says}'" if says else ""))
            print("  " + "\n  ".join(text.strip().splitlines()[-6:]))


def replace_pin(text, instance, pin, net):
    """The netlist text with one pin of one instance on another net."""
    start = text.find(f"\\{instance} ")
    if start < 0:
        raise ValueError(f"no instance {instance}")
    end = text.find(");", start)
    body = text[start:end]
    changed, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", body, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def first_instance(text, pattern):
    match = re.search(r"^\s*\w+\s+\\(%s\S*)\s" % pattern, text, flags=re.M)
    if not match:
        raise ValueError(f"no instance like {pattern}")
    return match.group(1)


def synthetic_netlist(path, flavours):
    lines = ["module top (a, y);", " input a;", " output y;"]
    for index, flavour in enumerate(flavours):
        lines.append(f" INVx1_ASAP7_75t_{flavour} cell{index} (.A(a), .Y(y));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def power_result(path, layout, cells_mw, macro_mw=36.0):
    total = (cells_mw + macro_mw) / 1e3
    path.write_text(f"def {layout}\nactivity {path.stem}.saif\nparasitics placement estimate\n"
                    "group internal_w switching_w leakage_w total_w\n"
                    f"total 0 0 0 {total}\nmacro 0 0 0 {macro_mw / 1e3}\npad 0.0 0.0 0.0 0.0\n")


def sources_toml(points):
    lines = ["[power]"]
    for rail, found in points.items():
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in found)
        lines.append(f"sources.{rail} = [{entries}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed layout")
    parser.add_argument("--first-def", required=True, help="the layout of the first placement")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--spares", help="list of spare cells, for a layout that has them")
    parser.add_argument("--utilization-target", default="54.0", help="the starting utilization in percent")
    args = parser.parse_args()

    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    cases = Cases()
    netlist = Path(args.netlist).read_text()

    # SLVT share
    synthetic_netlist(scratch / "slvt_low.v", ["L"] * 13 + ["SL"] * 7)
    synthetic_netlist(scratch / "slvt_high.v", ["L"] * 12 + ["SL"] * 8)
    cases.expect("slvt share of 35%", run("slvt_share.py", scratch / "slvt_low.v"), False)
    cases.expect("slvt share of 40%", run("slvt_share.py", scratch / "slvt_high.v"), True, r"FAIL: 40\.0%")

    # utilization: the first placement, then one with every memory twice, then a moved core
    first = Path(args.first_def).read_text()
    cases.expect("utilization of the first placement", run("utilization.py", args.first_def, "--lef", *args.lef,
                                                            "--target-pct", args.utilization_target), False)
    doubled = re.sub(r"^(\s*-\s+\S+\s+fakeram\S*.*?;)$", r"\1\n\1", first, flags=re.M | re.S)
    (scratch / "memories_twice.def").write_text(doubled)
    cases.expect("utilization with every memory twice", run("utilization.py", scratch / "memories_twice.def",
                                                             "--lef", *args.lef, "--target-pct", args.utilization_target),
                 True, r"FAIL: \d+\.\d+%")
    shifted = re.sub(r"^(ROW\s+\S+\s+\S+\s+)(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 540), first,
                     flags=re.M)
    (scratch / "core_moved.def").write_text(shifted)
    cases.expect("utilization against a moved core", run("utilization.py", scratch / "core_moved.def",
                                                          "--first", args.first_def, "--lef", *args.lef,
                                                          "--target-pct", args.utilization_target),
                 True, "core has moved")

    # bump sources: the straps' centre lines under every pad, then one point on the other rail's pad
    sys.path.insert(0, str(HERE))
    from bump_sources import bump_lines  # noqa: E402
    from def_reader import Def  # noqa: E402
    layout = Def(args.def_file)
    columns = [layout.die[0] + at for at in bump_lines(layout.die[2] - layout.die[0], 50.0, 16.0)]
    rows = [layout.die[1] + at for at in bump_lines(layout.die[3] - layout.die[1], 50.0, 16.0)]
    points = {}
    for rail in ("VDD", "VSS"):
        points[rail] = [("M9", (strap[0] + strap[2]) / 2, row)
                        for strap in layout.wires(rail, "M9") for column in columns for row in rows
                        if column - 8.0 <= strap[0] and strap[2] <= column + 8.0 and strap[1] <= row <= strap[3]]
    (scratch / "sources_good.toml").write_text(sources_toml(points))
    cases.expect("bump sources on the straps", run("bump_sources.py", args.def_file, "--sources",
                                                    scratch / "sources_good.toml"), False)
    swapped = dict(points)
    swapped["VDD"] = points["VDD"][:-1] + [points["VSS"][0]]
    (scratch / "sources_swapped.toml").write_text(sources_toml(swapped))
    cases.expect("a VDD source on a VSS pad", run("bump_sources.py", args.def_file, "--sources",
                                                   scratch / "sources_swapped.toml"), True, "under a VSS pad")
    (scratch / "sources_none.toml").write_text("[power]\nmode = \"func\"\n")
    cases.expect("no sources", run("bump_sources.py", args.def_file, "--sources", scratch / "sources_none.toml"),
                 True, r"no \[power\] sources\.VDD")

    # power ratios
    power_result(scratch / "full.power", "a.def", 30.0)
    power_result(scratch / "idle.power", "a.def", 3.0)
    power_result(scratch / "partial.power", "a.def", 12.0)
    power_result(scratch / "idle_high.power", "a.def", 6.0)
    power_result(scratch / "partial_other.power", "b.def", 12.0)
    ratio = ["--full", scratch / "full.power", "--partial", scratch / "partial.power"]
    cases.expect("idle at 10%", run("power_ratio.py", *ratio, "--idle", scratch / "idle.power"), False)
    cases.expect("idle at 20%", run("power_ratio.py", *ratio, "--idle", scratch / "idle_high.power"), True,
                 r"FAIL: idle .* 20\.0%")
    cases.expect("runs on different layouts", run("power_ratio.py", "--full", scratch / "full.power", "--idle",
                                                   scratch / "idle.power", "--partial", scratch / "partial_other.power"),
                 True, "different layouts")

    # scan chains: the netlist, then one flop whose scan input is cut
    spare_list = ["--spares", args.spares] if args.spares else []
    cases.expect("scan chains of the netlist", run("scan_chains.py", args.netlist, "--models", *args.models,
                                                    "--output", scratch / "chains_good", *spare_list), False)
    if args.spares:
        cases.expect("spare flops without their list", run("scan_chains.py", args.netlist, "--models", *args.models,
                                                             "--output", scratch / "chains_unlisted"),
                     True, "on no chain")
        lines = Path(args.spares).read_text().splitlines()
        flop_line = next(line for line in lines[1:] if line.split()[1].startswith("SDF"))
        (scratch / "spares_short.txt").write_text("\n".join(line for line in lines if line != flop_line) + "\n")
        cases.expect("a spare flop missing from the list", run("scan_chains.py", args.netlist, "--models",
                                                                *args.models, "--output", scratch / "chains_short",
                                                                "--spares", scratch / "spares_short.txt"),
                     True, "1 scan flops are on no chain")
        spare_flop = flop_line.split()[0]
        start = netlist.find(f" {spare_flop} (")
        end = netlist.find(");", start)
        clocked = re.sub(r"\.CLK\([^()]*\)", ".CLK(core_clk)", netlist[start:end], count=1)
        (scratch / "spare_clocked.v").write_text(netlist[:start] + clocked + netlist[end:])
        cases.expect("a listed spare flop on a clock", run("scan_chains.py", scratch / "spare_clocked.v", "--models",
                                                           *args.models, "--output", scratch / "chains_clocked",
                                                           "--spares", args.spares),
                     True, "is listed but its clock is not tied")
    flop = first_instance(netlist, r"u_fft\.stage2_re")
    (scratch / "chain_cut.v").write_text(replace_pin(netlist, flop, "SI", "self_test_open"))
    cases.expect("a cut scan chain", run("scan_chains.py", scratch / "chain_cut.v", "--models", *args.models,
                                          "--output", scratch / "chains_cut"), True, "breaks behind")

    # reset probes: a register that the netlist lacks
    (scratch / "registers.txt").write_text("u_packer.out_valid\nu_packer.no_such_register\n")
    cases.expect("a listed register missing from the netlist",
                 run("reset_probes.py", args.netlist, scratch / "registers.txt", "--models", *args.models,
                     "--output", scratch / "reset_probes.sv"), True, "no_such_register")

    # cell models: a netlist with a cell that no library holds
    (scratch / "unknown_cell.v").write_text("module top (a);\n input a;\n NOSUCHx1_ASAP7_75t_L u_cell (.A(a));\nendmodule\n")
    cases.expect("a cell without a model", run("liberty_models.py", "--liberty", *args.liberty, "--netlist",
                                                scratch / "unknown_cell.v", "--output", scratch / "unknown_cells.sv"),
                 True, "no model for NOSUCHx1")

    # broken netlists for the simulation self-tests
    flop = first_instance(netlist, r"u_crossbar\.spine\[100\]")
    (scratch / "scan_enable_tied.v").write_text(replace_pin(netlist, flop, "SE", "1'b0"))
    flop = first_instance(netlist, r"u_packer\.out_valid\$")
    (scratch / "reset_open.v").write_text(replace_pin(netlist, flop, "D", "self_test_open"))

    print(f"{cases.passed} passed, {cases.failed} failed")
    return 1 if cases.failed else 0


if __name__ == "__main__":
    sys.exit(main())
