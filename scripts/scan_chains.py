#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes what the scan bench expects of them."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import Netlist  # noqa: E402

# the inputs that the scan bench drives during capture, in the order of its capture_inputs vector
CAPTURE_INPUTS = ([f"in_data[{bit}]" for bit in range(16)] + ["in_valid", "in_start"]
                  + [f"ring_in_data[{bit}]" for bit in range(8)] + ["ring_in_frame"])

PORT_PROBE = 0
FLOP_PROBE = 1


def scan_flop(netlist, name):
    return netlist.cells.get(name, "").startswith("SDF")


def trace(netlist, head, tail):
    """Flops of one chain from head to tail: [(flop, inversions ahead of it)], and the tail's inversions."""
    for end in (head, tail):
        if end not in netlist.cells:
            raise ValueError(f"chain end {end} is not in the netlist")
    net = netlist.pins[head].get("Y")
    chain = []
    seen = set()
    while True:
        steps = [(name, pin, inversions) for name, pin, inversions in netlist.reached(net, stop={tail})
                 if (pin == "SI" and scan_flop(netlist, name)) or (name == tail and pin == "A")]
        where = chain[-1][0] if chain else head
        if len(steps) != 1:
            found = ", ".join(f"{name}/{pin}" for name, pin, _ in steps) or "nothing"
            raise ValueError(f"the chain from {head} breaks behind {where}: its output reaches {found}")
        name, _, inversions = steps[0]
        if name == tail:
            return chain, inversions
        if name in seen:
            raise ValueError(f"the chain from {head} loops at {name}")
        seen.add(name)
        chain.append((name, inversions))
        net = netlist.pins[name].get("QN")
        if not net:
            raise ValueError(f"scan flop {name} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--head", default="u_tap.g_scan[K].u_scan_in")
    parser.add_argument("--tail", default="u_tap.g_scan[K].u_scan_out")
    parser.add_argument("--flop-probes", type=int, default=48, help="flop-to-flop captures to check")
    parser.add_argument("--output", required=True, help="prefix of the files the bench reads")
    parser.add_argument("--spares", help="list of spare cells, whose flops stand outside the chains")
    args = parser.parse_args()

    spares = set()
    if args.spares:
        lines = Path(args.spares).read_text().splitlines()[1:]
        spares = {line.split()[0] for line in lines if line.strip()}
        if not spares:
            print(f"scan chains: FAIL: {args.spares} lists no spare cells")
            return 1

    try:
        netlist = Netlist(args.netlist, args.models)
        chains = []
        for k in range(args.chains):
            chains.append(trace(netlist, args.head.replace("K", str(k)), args.tail.replace("K", str(k))))
    except ValueError as problem:
        print(f"scan chains: FAIL: {problem}")
        return 1

    stages = [flop for chain, _ in chains for flop, _ in chain]
    position = {flop: index for index, flop in enumerate(stages)}
    lengths = [len(chain) for chain, _ in chains]
    all_flops = {name for name in netlist.cells if scan_flop(netlist, name)}
    spare_flops = all_flops & spares
    if args.spares:
        print(f"scan chains: {len(spare_flops)} spare flops left out of the count of chained flops")
    all_flops -= spare_flops - set(position)
    for flop in sorted(spare_flops - set(position)):
        driver, _, _ = netlist.source(netlist.pins[flop].get("CLK", ""))
        if driver is None or not netlist.cells[driver].startswith("TIE"):
            problems_spare = f"spare flop {flop} is listed but its clock is not tied"
            print(f"scan chains: FAIL: {problems_spare}")
            return 1
    problems = []
    if len(position) != len(stages):
        problems.append("a flop stands on two chains")
    if all_flops - set(position):
        left = sorted(all_flops - set(position))
        problems.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # captures that the bench can predict: straight from an input, or straight from another scan flop
    port_probes = []
    flop_probes = []
    for flop in stages:
        driver, pin, inversions = netlist.source(netlist.pins[flop].get("D", ""))
        if driver is None and pin in CAPTURE_INPUTS:
            port_probes.append((PORT_PROBE, position[flop], CAPTURE_INPUTS.index(pin), inversions, flop, pin))
        elif driver in position and pin == "QN" and driver != flop:
            flop_probes.append((FLOP_PROBE, position[flop], position[driver], inversions, flop, driver))
    random.Random(1).shuffle(flop_probes)
    probes = port_probes + sorted(flop_probes[:args.flop_probes], key=lambda probe: probe[1])
    if not port_probes or not flop_probes:
        problems.append(f"{len(port_probes)} captures from inputs and {len(flop_probes)} from flops: "
                        "the capture check needs both")

    print(f"scan chains: {len(stages)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"every flop inverts (QN), "
          f"{sum(inversions for chain, _ in chains for _, inversions in chain)} inverters between flops; "
          f"{len(port_probes)} input and {min(len(flop_probes), args.flop_probes)} flop captures to check")
    for problem in problems:
        print(f"scan chains: FAIL: {problem}")
    if problems:
        return 1

    prefix = Path(args.output)
    prefix.parent.mkdir(parents=True, exist_ok=True)
    note = f"// generated by scripts/scan_chains.py from {args.netlist}\n"
    prefix.with_suffix(".stages.hex").write_text(note + "".join(f"{inversions}\n" for chain, _ in chains
                                                                for _, inversions in chain))
    prefix.with_suffix(".chains.hex").write_text(note + "".join(f"{len(chain):04x}{tail}\n" for chain, tail in chains))
    prefix.with_suffix(".probes.hex").write_text(note + "".join(
        f"{kind:x}{target:04x}{source:04x}{inversions:x}\n" for kind, target, source, inversions, _, _ in probes))
    with open(prefix.with_suffix(".txt"), "w") as listing:
        listing.write(note.replace("//", "#"))
        for k, (chain, tail) in enumerate(chains):
            inverting = sum(1 for _, inversions in chain if inversions) + tail
            listing.write(f"chain {k} length {len(chain)} inverters {inverting} head {chain[0][0]} tail {chain[-1][0]}\n")
        for kind, target, source, inversions, flop, origin in probes:
            listing.write(f"probe {flop} at {target} from {origin}{' inverted' if inversions else ''}\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
