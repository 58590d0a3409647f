"""Whether the reset value of the rotator's out_valid can change a word that the corner turn stores.

With the reset value inverted, the rotator's out_valid is high through a core reset and at the first
edge after it, before the front branch clears it. The corner turn (rtl/corner_turn.sv) takes those
samples with no start of path, in its reset state, and nothing in it but the transpose hold and the
position changes. A start of path sets the position again, and after a core reset the rotator's
first valid sample is one, since the transform takes a path as a marker and the 31 samples after
it and every marker and valid delay between them is reset. The front branch stays open from a
window's first read until FRONT_DRAIN cycles after its last, so the corner turn takes each sample
once. The two designs can therefore differ only in hold entries that those samples wrote, which
this script marks as tainted.

The filter's schedule (rtl/pfb.sv: slot_live, first_live, antenna, remaining) is run register by
register for every one of the 65,536 flag words, slot by slot, and the paths of each window are cut
into channel groups. The search needs the groups in ascending order, each with a lane order that
depends on its own two flag bits alone, and fails otherwise. The corner turn's path registers and the
taint of every hold and recent entry are then searched over any sequence of windows, each group with
any flags, any gaps between paths, and a core reset after any sample, each reset adding the mutant's
samples. The tag's flags are the window's, as the filter latches them at the window start.

    python3 tests/bench/rotator_valid.py                the filter's antenna order
    python3 tests/bench/rotator_valid.py --odd-first    the odd antenna of a pair sent first

No store may read a tainted entry, unless the path's flags replace it by zero. As a control, the
filter sends the odd antenna of each pair first. Lane 3 then ends a group before lane 0 has rewritten
the entry, and the search must find a tainted store.
"""

import argparse
import collections
import sys

GROUPS = 8
PATH_SAMPLES = 32


def lowest_set(mask):
    return (mask & -mask).bit_length() - 1 if mask else 0


def odd_first_set(mask):
    for antenna in sorted(range(16), key=lambda i: (i >> 1, 1 - (i & 1))):
        if mask >> antenna & 1:
            return antenna
    return 0


def window_paths(flags, odd_first):
    live = ~flags & 0xFFFF
    slot_live = flags == 0
    first_live = 2 * bin(flags).count("1")
    if odd_first:
        antenna = odd_first_set(live)
        remaining = live & ~(1 << antenna)
    else:
        antenna = lowest_set(live)
        remaining = live & (live - 1)
    paths = []
    for slot in range(32):
        if slot_live:
            paths.append(antenna << 1 | slot & 1)
        if slot == 31:
            break
        if slot_live and slot & 1:
            if odd_first:
                antenna = odd_first_set(remaining)
                remaining &= ~(1 << antenna)
            else:
                antenna = lowest_set(remaining)
                remaining &= remaining - 1
        slot_live = slot_live or slot + 1 == first_live
    return paths


def group_orders(odd_first):
    """The lanes of each channel group by its two flag bits, from every window of the filter."""
    orders = {}
    faults = []
    for flags in range(1 << 16):
        groups = collections.OrderedDict()
        last_group = -1
        for path in window_paths(flags, odd_first):
            group = path >> 2
            if group < last_group or (group != last_group and group in groups):
                faults.append(f"flags {flags:04x}: group {group} is not in ascending order")
                break
            last_group = group
            groups.setdefault(group, []).append(path & 3)
        for group in range(GROUPS):
            pair = (flags >> 2 * group & 1, flags >> 2 * group + 1 & 1)
            lanes = tuple(groups.get(group, ()))
            if orders.setdefault(pair, lanes) != lanes:
                faults.append(f"flags {flags:04x}: group {group} sends lanes {lanes}, another window {orders[pair]}")
        if len(faults) > 4:
            break
    return orders, faults


def sample(corner, taint, start, lane, zero, last, stray):
    """One valid sample into the corner turn; returns the new state and whether a store read a tainted byte."""
    position, path_lane, path_last, path_zero = corner
    sample_position = 0 if start else position
    sample_lane = lane if start else path_lane
    sample_last = last if start else path_last

    tainted_store = False
    if not start and path_last and position & 3 == 3:
        group_base = position & ~3
        used = set()
        for index in range(4):
            if not path_zero[0]:
                used.add(("hold", 0, group_base + index))
                used.add(("recent", index) if path_lane == 1 else ("hold", 1, group_base + index))
            if not path_zero[1]:
                used.add(("hold", 2, group_base + index))
                used.add(("recent", index))
        tainted_store = bool(used & taint) or stray

    if sample_last:
        written = {("recent", sample_position & 3)} if sample_position & 3 != 3 else set()
    else:
        written = {("hold", sample_lane, sample_position)} if sample_lane != 3 else set()
    taint = taint | written if stray else taint - written

    if start:
        path_lane, path_last, path_zero = lane, last, zero
    return ((sample_position + 1) % PATH_SAMPLES, path_lane, path_last, path_zero), frozenset(taint), tainted_store


RESET_CORNER = (0, 0, False, (False, False))


def reset(taint):
    """The mutant's samples in reset and at the first edge after it, all in the reset state, then
    the first group of a window with any flags."""
    corner, taint, _ = sample(RESET_CORNER, taint, False, 0, (False, False), False, True)
    return [(0, 0, (even, odd), corner, taint) for even in (0, 1) for odd in (0, 1)]


def search(orders):
    seen = set(reset(frozenset()))
    queue = collections.deque(seen)
    found = []
    while queue:
        state = queue.popleft()
        group, step, pair, corner, taint = state
        following = reset(taint)
        lanes = orders[pair]
        if step < len(lanes):
            lane = lanes[step]
            zero = (bool(pair[0]), bool(pair[1]))
            last = lane == 3 or (lane == 1 and zero[1])
            for index in range(PATH_SAMPLES):
                corner, taint, tainted_store = sample(corner, taint, index == 0, lane, zero, last, False)
                if tainted_store:
                    found.append(state)
                following += reset(taint)
            following.append((group, step + 1, pair, corner, taint))
        else:
            next_group = group + 1 if group + 1 < GROUPS else 0
            following += [(next_group, 0, (even, odd), corner, taint) for even in (0, 1) for odd in (0, 1)]
        for item in following:
            if item not in seen:
                seen.add(item)
                queue.append(item)
    return seen, found


def judge(odd_first):
    orders, faults = group_orders(odd_first)
    order = "odd antenna first" if odd_first else "the filter's order"
    if faults:
        print(f"{order}: the filter's windows do not split into groups by their own flags: " + "; ".join(faults))
        return None
    text = ", ".join(f"flags {pair[0]}{pair[1]}: {list(lanes)}" for pair, lanes in sorted(orders.items()))
    seen, found = search(orders)
    taints = sorted({entry for state in seen for entry in state[4]})
    print(f"{order}: lanes of a group by its even and odd flag ({text}); {len(seen)} states, "
          f"entries ever tainted {taints}, {len(found)} states whose next path stores a tainted byte")
    return bool(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odd-first", action="store_true")
    arguments = parser.parse_args()

    failed = []
    judged = judge(arguments.odd_first)
    if judged is None or judged:
        failed.append("a stored word can differ with the rotator's out_valid reset to 1")
    if not judge(True):
        failed.append("the control, the odd antenna sent first, shows no tainted store")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print("PASS: every entry that the rotator's stray samples write is written again, or replaced by zero, "
          "before a word of its group is stored")
    return 0


if __name__ == "__main__":
    sys.exit(main())
