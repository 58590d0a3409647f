#!/usr/bin/env python3
"""Run every bench run of rev2/design.json on revision 2's RTL and on another RTL folder, and compare
the ports of dassie_corr between the two, change by change."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCES = ROOT / "build/rev2/src"
TRACER = ROOT / "tests/bench/tb_port_trace.sv"
MODELS = ["asap7_cells.sv", "fakeram_256x64.sv", "fakeram_256x128.sv", "fakeram7_64x256.sv"]
IDCODE = re.compile(r"localparam\s+logic\s*\[31:0\]\s*IDCODE_VALUE\s*=\s*[^;]+;")
RUN_SECONDS = 900

CORE_OUTPUTS = ("out_valid", "out_data")
RING_OUTPUTS = ("ring_out_data", "ring_out_frame")
PORTS = ("core_clk", "core_rst_n", "in_valid", "in_start", "in_data", "out_valid", "out_data", "ring_clk",
         "ring_rst_n", "ring_in_data", "ring_in_frame", "ring_out_data", "ring_out_frame", "tck", "trst_n",
         "tms", "tdi", "tdo")

# the self-test's changed enable: the front branch closes before the rotator and the transpose are done
SELF_TEST_CHANGE = ("dassie_pkg.sv", "localparam int FRONT_DRAIN = PFB_LAT + FFT_LAT + ROT_LAT + 8;",
                    "localparam int FRONT_DRAIN = 40;")


def say(line):
    """One write a line, since builds and runs report from several threads."""
    sys.stdout.write(f"{line}\n")
    sys.stdout.flush()


def stop(message):
    """A compare that cannot be made exits 2, apart from a difference, which exits 1."""
    say(f"compare: {message}")
    sys.exit(2)


def design():
    return json.loads((ROOT / "rev2/design.json").read_text())


def rtl_files(folder):
    """design.json's RTL list read from folder, then any further .sv file that the folder holds."""
    named = [Path(path).name for path in design()["files"]]
    files = [folder / name for name in named]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        stop(f"{folder} lacks {', '.join(missing)}")
    extra = sorted(path for path in folder.glob("*.sv") if path.name not in named)
    for path in extra:
        say(f"compare: {path} is not in design.json's list and is built too")
    return files + extra


def sources(rtl):
    """The order of the project's bench scripts: packages, cell and memory models, RTL, bench."""
    rtl_list = rtl_files(rtl)
    bench = [ROOT / path for path in design()["bench"]["files"]] + [TRACER]
    models = [SOURCES / "tb/models" / name for name in MODELS]
    return [rtl_list[0], *bench[:2], *models, *rtl_list[1:], *bench[2:]]


def scratch_copy(folder, into):
    """A copy of folder whose IDCODE is revision 2's, so that the runs that read it expect the same word."""
    if into.exists():
        shutil.rmtree(into)
    shutil.copytree(folder, into)
    reference = IDCODE.findall((SOURCES / "rtl/tap_ctrl.sv").read_text())
    tap = into / "tap_ctrl.sv"
    text = tap.read_text()
    found = IDCODE.findall(text)
    if len(reference) != 1 or len(found) != 1:
        stop(f"IDCODE_VALUE is not defined once in {folder}/tap_ctrl.sv and in revision 2's")
    if found[0] != reference[0]:
        say(f"compare: {found[0]} set to revision 2's value in the copy")
        tap.write_text(text.replace(found[0], reference[0]))
    return into


def build(rtl, build_root, label):
    """The bench with the tracer, built as the project's bench scripts build it. A build of the same
    files at the same paths is taken again."""
    ordered = sources(rtl)
    digest = hashlib.sha256()
    for path in ordered + sorted(rtl.glob("*.svh")):
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    folder = build_root / f"bench-{digest.hexdigest()[:12]}"
    program = folder / "bench"
    if program.is_file():
        say(f"compare: {label} bench taken from {folder}")
        return program
    if folder.exists():
        shutil.rmtree(folder)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "tb_dassie_corr", "-Mdir", str(folder), "-o", "bench", "-j", "2", f"-I{rtl}",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *map(str, ordered)]
    log = build_root / f"{folder.name}.build.log"
    say(f"compare: building the {label} bench in {folder}")
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode or not program.is_file():
        stop(f"the {label} bench does not build, see {log}")
    return program


def run(program, plusargs, trace, log):
    """One run, from the project's root as sign-off runs it. Returns the bench's verdict line."""
    command = [str(program), "+verilator+seed+1", *plusargs.split(), f"+port_trace={trace}"]
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_SECONDS)
        status = done.returncode
    except subprocess.TimeoutExpired:
        return f"no verdict after {RUN_SECONDS} s"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line and not line.startswith("- ")]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0]
    stopped = [line for line in lines if "%Error" in line]
    if stopped:
        return f"stopped (exit {status}): {stopped[0]}"
    if status or not lines or lines[-1] != "BENCH PASS":
        return f"no verdict (exit {status})"
    return "BENCH PASS"


def read_trace(path):
    """{time: {name: value}} with the last value of each name at each time, and the trace's end."""
    steps = {}
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            time = int(fields[0])
            if fields[1] == "end":
                end = time
                continue
            steps.setdefault(time, {})[fields[1]] = fields[2]
    return steps, end


def masks(steps):
    """{port: [(from, to)]}: the spans in which the interface leaves the port's value undefined.

    Power-up (section Resets): a domain's outputs are undefined until its first reset has acted,
    for the core outputs the third rising edge of core_clk with the core reset high, for the ring
    outputs the third of ring_clk with the ring reset high, and for tdo the fall of trst_n, which
    resets the TAP asynchronously.

    Scan (section Test access port): out_valid, out_data and the ring's outputs are undefined from
    the first Shift-DR under SCAN or CHAIN until a core and a ring reset have acted.

    Memory test (section Requests that meet): output words of a frame in readout carry no meaning,
    so out_data is masked from the start of memory test (u_mbist.active_q) until a core reset has
    acted.
    """
    spans = {port: [] for port in PORTS}
    value = {name: "0" for name in ("core_clk", "ring_clk", ".core_rst", ".ring_rst", ".shift_enable",
                                    ".memory_test", "trst_n")}
    core_edges = ring_edges = 0
    core_acted = ring_acted = tap_reset = None
    scan_from = scan_core = scan_ring = None
    test_from = None

    for time in sorted(steps):
        change = steps[time]
        core_done = ring_done = False
        if value["core_clk"] == "0" and change.get("core_clk") == "1":
            core_edges = core_edges + 1 if value[".core_rst"] == "1" else 0
            core_done = core_edges == 3
        if value["ring_clk"] == "0" and change.get("ring_clk") == "1":
            ring_edges = ring_edges + 1 if value[".ring_rst"] == "1" else 0
            ring_done = ring_edges == 3
        if core_done and core_acted is None:
            core_acted = time
        if ring_done and ring_acted is None:
            ring_acted = time
        if change.get("trst_n") == "0" and tap_reset is None:
            tap_reset = time

        if scan_from is not None:
            scan_core = scan_core if scan_core is not None else (time if core_done else None)
            scan_ring = scan_ring if scan_ring is not None else (time if ring_done else None)
            if scan_core is not None and scan_ring is not None:
                for port in CORE_OUTPUTS + RING_OUTPUTS:
                    spans[port].append((scan_from, time))
                scan_from = None
        if test_from is not None and core_done:
            spans["out_data"].append((test_from, time))
            test_from = None

        if value[".shift_enable"] == "0" and change.get(".shift_enable") == "1" and scan_from is None:
            scan_from, scan_core, scan_ring = time, None, None
        if value[".memory_test"] == "0" and change.get(".memory_test") == "1" and test_from is None:
            test_from = time
        for name in value:
            value[name] = change.get(name, value[name])

    last = max(steps) + 1 if steps else 0
    for port in CORE_OUTPUTS:
        spans[port].append((0, core_acted if core_acted is not None else last))
    for port in RING_OUTPUTS:
        spans[port].append((0, ring_acted if ring_acted is not None else last))
    spans["tdo"].append((0, tap_reset if tap_reset is not None else last))
    if scan_from is not None:
        for port in CORE_OUTPUTS + RING_OUTPUTS:
            spans[port].append((scan_from, last))
    if test_from is not None:
        spans["out_data"].append((test_from, last))
    return spans


def first_difference(reference, other):
    """The earliest difference outside the masks as (time, port, reference value, other value), or
    None, and the earliest one inside them as (time, port), or None."""
    steps, end = read_trace(reference)
    if end is None:
        stop(f"the revision 2 run of {reference} did not end")
    other_steps, other_end = read_trace(other)
    if other_end is None:
        other_end = max(other_steps, default=0)
    spans = masks(steps)
    found = hidden = None
    for port in PORTS:
        times = sorted({time for time, change in steps.items() if port in change}
                       | {time for time, change in other_steps.items() if port in change}
                       | {to for _, to in spans[port]})
        mine = theirs = None
        for time in times:
            if time > min(end, other_end) or (found is not None and time >= found[0]):
                break
            mine = steps.get(time, {}).get(port, mine)
            theirs = other_steps.get(time, {}).get(port, theirs)
            if mine == theirs:
                continue
            if not any(start <= time < until for start, until in spans[port]):
                found = (time, port, mine, theirs)
                break
            if hidden is None or time < hidden[0]:
                hidden = (time, port)
    if found is None and end != other_end:
        found = (min(end, other_end), "end of run", f"ends at {end} ps", f"ends at {other_end} ps")
    return found, hidden


def core_edge(trace, time):
    """Rising edges of core_clk up to time, as a cycle count for the report."""
    edges = 0
    level = "0"
    with open(trace) as lines:
        for line in lines:
            fields = line.split()
            if int(fields[0]) > time:
                break
            if fields[1] == "core_clk":
                edges += level == "0" and fields[2] == "1"
                level = fields[2]
    return edges


def compare(reference_rtl, other_rtl, folder, jobs, wanted, keep, benches):
    folder.mkdir(parents=True, exist_ok=True)
    benches.mkdir(parents=True, exist_ok=True)
    copy = scratch_copy(other_rtl, folder / "other_rtl")
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        reference_build = pool.submit(build, reference_rtl, benches, "revision 2")
        other_build = pool.submit(build, copy, benches, "other")
        programs = (reference_build.result(), other_build.result())

    runs = design()["bench"]["plusargs"]
    chosen = [number for number in range(1, len(runs) + 1) if not wanted or number in wanted]
    work = {}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for number in chosen:
            for side, program in zip(("reference", "other"), programs):
                stem = folder / f"run{number}.{side}"
                work[number, side] = pool.submit(run, program, runs[number - 1], Path(f"{stem}.trace"),
                                                 Path(f"{stem}.log"))
        verdicts = {key: future.result() for key, future in work.items()}

    differences = 0
    for number in chosen:
        plusargs = runs[number - 1]
        name = plusargs.split()[0].removeprefix("+test=")
        traces = [folder / f"run{number}.{side}.trace" for side in ("reference", "other")]
        found, hidden = first_difference(*traces)
        sides = f"revision 2 {verdicts[number, 'reference']}; other {verdicts[number, 'other']}"
        if found is None:
            inside = f", {hidden[1]} differs inside a mask from {hidden[0]} ps" if hidden else ""
            say(f"run {number} ({name}): same ports{inside} ({sides})")
            if not keep:
                for trace in traces:
                    trace.unlink()
            continue
        differences += 1
        time, port, mine, theirs = found
        edge = core_edge(traces[0], time)
        say(f"run {number} ({name}): first difference at {time} ps (core_clk edge {edge}) in {port}: "
              f"revision 2 {mine}, other {theirs} ({sides})")
    say(f"{len(chosen) - differences} runs the same, {differences} differ")
    return differences == 0


def self_test(folder, jobs, wanted):
    """Revision 2 against a copy of itself must pass, and against a copy with a shorter front drain
    must fail."""
    copy = folder / "self_test/copy"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(SOURCES / "rtl", copy)
    same = compare(SOURCES / "rtl", copy, folder / "self_test/same", jobs, wanted, False, folder / "benches")

    changed = folder / "self_test/changed"
    if changed.exists():
        shutil.rmtree(changed)
    shutil.copytree(SOURCES / "rtl", changed)
    file, old, new = SELF_TEST_CHANGE
    text = (changed / file).read_text()
    if text.count(old) != 1:
        stop(f"the self-test's line is not found once in {file}")
    (changed / file).write_text(text.replace(old, new))
    say(f"compare: {file}: {new}")
    differ = not compare(SOURCES / "rtl", changed, folder / "self_test/differ", jobs, wanted, True, folder / "benches")
    say(f"self-test: a copy of revision 2 {'passes' if same else 'FAILS'}, "
          f"FRONT_DRAIN 40 {'fails' if differ else 'PASSES'}")
    return same and differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="?", type=Path, help="the RTL folder compared with revision 2's")
    parser.add_argument("--runs", default="", help="numbers of design.json's bench runs, from 1, comma-separated")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--build", type=Path, default=ROOT / "build/compare_ports")
    parser.add_argument("--keep", action="store_true", help="keep the traces of runs that match")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not (SOURCES / "applied").is_file():
        stop(f"no revision 2 sources in {SOURCES}, run make rev2-sources")
    wanted = {int(number) for number in args.runs.split(",") if number}
    if args.self_test:
        return 0 if self_test(args.build, args.jobs, wanted) else 1
    if args.rtl is None:
        parser.error("an RTL folder or --self-test is needed")
    name = hashlib.sha256(str(args.rtl.resolve()).encode()).hexdigest()[:8]
    ok = compare(SOURCES / "rtl", args.rtl.resolve(), args.build / f"against-{name}", args.jobs, wanted, args.keep,
                 args.build / "benches")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
