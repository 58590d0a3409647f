"""Whether the reset value of the acknowledge toggle can change when the ring node takes an acknowledge.

The acknowledge path of rtl/ring_node.sv is modelled register by register on both clocks. The core
side holds ack_toggle, core_reset_hold and reset_hold_count, and the ring side the synchronizers of
ack_toggle and core_reset_hold, ack_delay1, ack_delay2, ack_seen and ring_reload_count. Two copies
of the acknowledge path run side by side, one whose toggle resets to 0 as in the RTL and one whose
toggle resets to 1. The core reset, the ring reset and the toggles of a transfer are left free, and
the two clocks interleave in any order that puts at most MAX_GAP core edges between two ring edges
(8.5 at 941 ps and 8 ns, and fewer while core_clk is stopped). Nothing but u_ack_sync reads
ack_toggle, and everything on the ring side past new_ack is common to both copies, so the two
agree at the ports as long as new_ack agrees in every state reached from a start of zeros.

    python3 tests/bench/ack_reset_value.py              the reset visible for 32 core cycles
    python3 tests/bench/ack_reset_value.py --hold N     visible for N core cycles instead

As a control, the same search with the reset held visible for only 4 core cycles must find a state
in which the two copies take different acknowledges. The ring can then miss a short core reset and
take the reset value of the toggle for an acknowledge.
"""

import argparse
import collections
import sys

MAX_GAP = 9
RESET_HOLD_CYCLES = 31
RELOAD_CYCLES = 4


def core_edge(state, reset, toggle, hold_cycles):
    (gap, ack, hold, count, first, sync, seen_first, reset_seen, delay1, delay2, ack_seen, reload) = state
    if reset:
        ack = (0, 1)
        hold = 1
        count = hold_cycles
    else:
        ack = (ack[0] ^ toggle, ack[1] ^ toggle)
        hold = int(count != 0)
        count = max(count - 1, 0)
    return (gap + 1, ack, hold, count, first, sync, seen_first, reset_seen, delay1, delay2, ack_seen, reload)


def ring_edge(state, ring_reset):
    (gap, ack, hold, count, first, sync, seen_first, reset_seen, delay1, delay2, ack_seen, reload) = state
    either = ring_reset or reset_seen
    reloading = either or reload != 0
    new_ack = tuple(int(not reloading and sync[i] != ack_seen[i] and delay1[i] == sync[i] and delay2[i] == sync[i])
                    for i in (0, 1))
    ack_seen = tuple(sync[i] if reloading or new_ack[i] else ack_seen[i] for i in (0, 1))
    reload = RELOAD_CYCLES if either else max(reload - 1, 0)
    following = (0, ack, hold, count, ack, first, hold, seen_first, sync, delay1, ack_seen, reload)
    return new_ack, following


def search(hold_cycles):
    start = (0, (0, 0), 0, 0, (0, 0), (0, 0), 0, 0, (0, 0), (0, 0), (0, 0), 0)
    seen = {start}
    queue = collections.deque([start])
    differences = []
    while queue:
        state = queue.popleft()
        followers = []
        if state[0] < MAX_GAP:
            for reset in (0, 1):
                for toggle in (0,) if reset else (0, 1):
                    followers.append(core_edge(state, reset, toggle, hold_cycles))
        for ring_reset in (0, 1):
            new_ack, following = ring_edge(state, ring_reset)
            if new_ack[0] != new_ack[1]:
                differences.append(state)
            followers.append(following)
        for following in followers:
            if following not in seen:
                seen.add(following)
                queue.append(following)
    print(f"reset visible {hold_cycles + 1} core cycles after it ends: {len(seen)} states, "
          f"{len(differences)} where the two copies take different acknowledges")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", type=int, default=RESET_HOLD_CYCLES + 1)
    arguments = parser.parse_args()

    failed = []
    if search(arguments.hold - 1):
        failed.append("the reset value of ack_toggle changes new_ack")
    if not search(3):
        failed.append("the control, a reset visible for 4 core cycles, shows no difference")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print("PASS: the reset value of ack_toggle never changes which acknowledge the ring takes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
