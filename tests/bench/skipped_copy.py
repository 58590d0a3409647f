"""Whether SKIPPED can ever be nonzero, and so whether a change to the load condition of the ring node's copy shows.

The block kind machine of rtl/in_stage.sv (kind, count, started, realigned) is modelled register by
register, with realignments and block ends left free. The count of skipped blocks is kept as zero or
nonzero. Beside it stand the ring node's SKIPPED path (return_skipped, skipped_copy), a transfer in
three phases (accepted, taken by the core, done) and the packet that asks for it, whose refusal
follows rtl/ring_node.sv: a packet is accepted only if no transfer was pending at any of its bytes
from the address on. Every event may follow any other, which only adds states.

Four copies of skipped_copy are kept side by side, each cleared by a ring reset and by a core reset
as the RTL clears it:

    node      as rtl/ring_node.sv loads it, from return_skipped when a transfer is done
    no_load   never loaded from return_skipped
    reload    loaded from return_skipped in every ring cycle with no transfer accepted, refused
              or done
    any       loaded from return_skipped whenever the search chooses, so under any load condition

return_skipped has no reset, so the search starts from both of its power-up values.

    python3 tests/bench/skipped_copy.py                N_CMAC 9 to 17, judged at 17
    python3 tests/bench/skipped_copy.py --cells N      judged at N instead
    python3 tests/bench/skipped_copy.py --no-refusal   judged with packets accepted while a transfer
                                                       is pending

At 17 cells the count must stay zero, no_load must agree with node from either start, and reload
and any must agree from a start of zeros. No packet may be accepted while a transfer is pending,
the only case in which a copy loaded on accept could load at all. Two controls must show a
difference: N_CMAC 16, where a block is skipped after a realignment and no_load and any then differ,
and packets whose refusal is left out, which are then accepted while a transfer is pending.
"""

import argparse
import collections
import sys

HISTORY, SPECTRUM, SKIPPED = 0, 1, 2
IDLE, ACCEPTED, TAKEN = 0, 1, 2
NO_PACKET, HEADER, ADDRESSED = 0, 1, 2
N_PRODUCTS = 544
N_SPECTRA = 16
BLOCK_CYCLES = 1024


def skip_blocks(n_cmac):
    window = 64 * -(-N_PRODUCTS // n_cmac)
    need = -(-8 * window // BLOCK_CYCLES)
    return need - N_SPECTRA if need > N_SPECTRA else 0


def block_end(kind, count, skip, realigned):
    last_skipped = skip - 1 if skip > 0 else 0
    if kind == HISTORY and count == 2:
        return (SKIPPED if skip > 0 and realigned else SPECTRUM), 0
    if kind == SPECTRUM and count == 15:
        return (SKIPPED if skip > 0 else SPECTRUM), 0
    if kind == SKIPPED and count == last_skipped:
        return SPECTRUM, 0
    return kind, (count + 1) % 16


def successors(state, skip, refusal):
    (kind, count, started, realigned, skipped, returned, phase, packet, collision, overlap,
     node, no_load, reload, any_load) = state
    core = (kind, count, started, realigned, skipped)
    ring = (phase, packet, collision, overlap)
    copies = (node, no_load, reload, any_load)
    cleared = (False, False, False, False)

    # core reset, and the ring seeing it some cycles later: the pending transfer ends refused and
    # every copy is cleared
    yield (HISTORY, 0, False, False, False, returned) + ring + copies
    yield core + (returned, IDLE, packet, collision, overlap) + cleared

    # realignment, and the last sample of a block
    yield (HISTORY, 0, True, started, skipped, returned) + ring + copies
    after, after_count = block_end(kind, count, skip, realigned)
    yield (after, after_count, started, realigned, skipped or kind == SKIPPED, returned) + ring + copies

    # ring reset: the node forgets the transfer and the packet, and the core may still take it
    yield core + (returned, IDLE, NO_PACKET, False, overlap) + cleared
    if phase == ACCEPTED:
        yield core + (skipped, IDLE, NO_PACKET, False, overlap) + cleared

    # a ring cycle with no transfer event, and a load of the free copy
    yield core + (returned,) + ring + (node, no_load, returned, any_load)
    yield core + (returned,) + ring + (node, no_load, reload, returned)

    # a packet: its first bytes, each byte from the address on, and its last byte, which the node
    # accepts only if no transfer was pending at any of those
    pending = phase != IDLE
    if packet == NO_PACKET:
        yield core + (returned, phase, HEADER, False, overlap) + copies
    if packet in (HEADER, ADDRESSED):
        yield core + (returned, phase, ADDRESSED, collision or pending, overlap) + copies
    if packet == ADDRESSED:
        yield core + (returned, phase, NO_PACKET, False, overlap) + copies
        if not collision or not refusal:
            yield core + (returned, ACCEPTED, NO_PACKET, False, overlap or pending) + copies

    # the core takes the transfer, and the ring sees it done
    if phase == ACCEPTED:
        yield core + (skipped, TAKEN) + ring[1:] + copies
    if phase == TAKEN:
        yield core + (returned, IDLE) + ring[1:] + (returned, no_load, reload, any_load)


def reachable(skip, returned, refusal):
    start = (HISTORY, 0, False, False, False, returned, IDLE, NO_PACKET, False, False, False, False, False, False)
    seen = {start}
    queue = collections.deque([start])
    while queue:
        for following in successors(queue.popleft(), skip, refusal):
            if following not in seen:
                seen.add(following)
                queue.append(following)
    return seen


def search(n_cmac, returned, refusal=True):
    skip = skip_blocks(n_cmac)
    states = reachable(skip, returned, refusal)
    counted = any(state[4] for state in states)
    overlap = any(state[9] for state in states)
    differs = {name: [state for state in states if state[10] != state[index]]
               for name, index in (("no_load", 11), ("reload", 12), ("any", 13))}
    print(f"N_CMAC {n_cmac}, return_skipped {int(returned)} at power-up"
          f"{'' if refusal else ', packets never refused'}: skip {skip}, {len(states)} states, "
          f"SKIPPED {'can be' if counted else 'never'} nonzero, "
          f"{'a' if overlap else 'no'} packet accepted while a transfer is pending, "
          + ", ".join(f"{name} differs in {len(found)}" for name, found in differs.items()))
    return counted, overlap, differs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=17)
    parser.add_argument("--no-refusal", action="store_true")
    arguments = parser.parse_args()
    refusal = not arguments.no_refusal

    failed = []
    for n_cmac in range(9, 18):
        for returned in (False, True):
            judged = n_cmac == arguments.cells
            counted, overlap, differs = search(n_cmac, returned, refusal or not judged)
            if not judged:
                continue
            if counted:
                failed.append(f"SKIPPED can be nonzero at {n_cmac} cells")
            if overlap:
                failed.append("a packet is accepted while a transfer is pending")
            if differs["no_load"]:
                failed.append(f"no_load differs from return_skipped {int(returned)}")
            if not returned and (differs["reload"] or differs["any"]):
                failed.append("a copy loaded under another condition differs from a start of zeros")
            if returned and not differs["any"]:
                failed.append("any agrees although return_skipped starts nonzero")

    counted, _, differs = search(16, False)
    if not counted or not differs["no_load"] or not differs["any"]:
        failed.append("the control, N_CMAC 16, shows no difference")
    _, overlap, _ = search(17, False, False)
    if not overlap:
        failed.append("the control, packets never refused, accepts none while a transfer is pending")

    if failed:
        print("FAIL: " + "; ".join(dict.fromkeys(failed)))
        return 1
    print(f"PASS: at {arguments.cells} cells SKIPPED stays zero, a copy loaded under any condition agrees from a "
          "start of zeros, no_load from any start, and no packet is accepted while a transfer is pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
