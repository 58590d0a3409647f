"""Whether SKIPPED can ever be nonzero, and so whether two changes to the ring node's copy of it show.

The block kind machine of rtl/in_stage.sv (kind, count, started, realigned) is modelled register by
register, with realignments and block ends left free. The count of skipped blocks is kept as zero or
nonzero. Beside it stand the ring node's SKIPPED path (return_skipped, skipped_copy) and a transfer
in three phases (accepted, taken by the core, done). Every event may follow any other, which only
adds states.

Three copies of skipped_copy are kept side by side:

    node      as rtl/ring_node.sv loads it, from return_skipped when a transfer is done
    no_load   never loaded from return_skipped
    reload    loaded from return_skipped in every ring cycle with no transfer accepted, refused
              or done

return_skipped has no reset, so the search starts from both of its power-up values.

    python3 tests/bench/skipped_copy.py              N_CMAC 9 to 17, judged at 17
    python3 tests/bench/skipped_copy.py --cells N    judged at N instead

At 17 cells the count must stay zero, no_load must agree with node from either start, and reload
must agree from a start of zeros. N_CMAC 16 serves as the control. A block is skipped there after a
realignment, and no_load must then differ.
"""

import argparse
import collections
import sys

HISTORY, SPECTRUM, SKIPPED = 0, 1, 2
IDLE, ACCEPTED, TAKEN = 0, 1, 2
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


def successors(state, skip):
    kind, count, started, realigned, skipped, returned, phase, node, no_load, reload = state

    # core reset, and the ring seeing it some cycles later: the pending transfer ends refused and
    # every copy is cleared
    yield (HISTORY, 0, False, False, False, returned, phase, node, no_load, reload)
    yield (kind, count, started, realigned, skipped, returned, IDLE, False, False, False)

    # realignment, and the last sample of a block
    yield (HISTORY, 0, True, started, skipped, returned, phase, node, no_load, reload)
    after, after_count = block_end(kind, count, skip, realigned)
    yield (after, after_count, started, realigned, skipped or kind == SKIPPED, returned, phase, node, no_load,
           reload)

    # ring reset: the node forgets the transfer, and the core may still take it
    yield (kind, count, started, realigned, skipped, returned, IDLE, False, False, False)
    if phase == ACCEPTED:
        yield (kind, count, started, realigned, skipped, skipped, IDLE, False, False, False)

    # a ring cycle with no transfer event, then accept, take and done
    yield (kind, count, started, realigned, skipped, returned, phase, node, no_load, returned)
    if phase == IDLE:
        yield (kind, count, started, realigned, skipped, returned, ACCEPTED, node, no_load, reload)
    if phase == ACCEPTED:
        yield (kind, count, started, realigned, skipped, skipped, TAKEN, node, no_load, reload)
    if phase == TAKEN:
        yield (kind, count, started, realigned, skipped, returned, IDLE, returned, no_load, reload)


def reachable(skip, returned):
    start = (HISTORY, 0, False, False, False, returned, IDLE, False, False, False)
    seen = {start}
    queue = collections.deque([start])
    while queue:
        for following in successors(queue.popleft(), skip):
            if following not in seen:
                seen.add(following)
                queue.append(following)
    return seen


def search(n_cmac, returned):
    skip = skip_blocks(n_cmac)
    states = reachable(skip, returned)
    counted = any(state[4] for state in states)
    no_load = [state for state in states if state[7] != state[8]]
    reload = [state for state in states if state[7] != state[9]]
    print(f"N_CMAC {n_cmac}, return_skipped {int(returned)} at power-up: skip {skip}, {len(states)} states, "
          f"SKIPPED {'can be' if counted else 'never'} nonzero, no_load differs in {len(no_load)}, "
          f"reload in {len(reload)}")
    return counted, no_load, reload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=17)
    arguments = parser.parse_args()

    failed = []
    for n_cmac in range(9, 18):
        for returned in (False, True):
            counted, no_load, reload = search(n_cmac, returned)
            if n_cmac != arguments.cells:
                continue
            if counted:
                failed.append(f"SKIPPED can be nonzero at {n_cmac} cells")
            if no_load:
                failed.append(f"no_load differs from return_skipped {int(returned)}")
            if reload and not returned:
                failed.append("reload differs from a start of zeros")
            if not reload and returned:
                failed.append("reload agrees although return_skipped starts nonzero")

    counted, no_load, _ = search(16, False)
    if not counted or not no_load:
        failed.append("the control, N_CMAC 16, shows no difference")

    if failed:
        print("FAIL: " + "; ".join(dict.fromkeys(failed)))
        return 1
    print(f"PASS: at {arguments.cells} cells SKIPPED stays zero, no_load agrees from any start and reload from a "
          "start of zeros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
