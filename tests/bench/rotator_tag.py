"""Whether rotator.sv can load tag_hold in every cycle instead of only at a start of path.

The tag path from the transform's last stage to the rotator's out_tag is modelled register by
register. It takes delay5_valid, delay5_sop, out_valid, out_sop and out_tag of rtl/fft32.sv, and
of rtl/rotator.sv sop0 and tag_hold on the core clock and sop_delay and out_tag on the front branch.
Two copies of tag_hold and out_tag run side by side, one loaded at in_valid && in_sop as in the RTL
and one loaded in every core cycle. The front branch may take or skip any core edge, the core
reset comes at any edge, and the transform's next marker, valid flag and queued tag are free, with
only the rule that its pipeline carries a marker with a valid sample (the marker and valid delay
lines of fft32 run side by side from start = in_valid && in_sop). Tags take three values, which
is enough for a copy to load a value that the other does not.

    python3 tests/bench/rotator_tag.py
    python3 tests/bench/rotator_tag.py --marker-alone    the marker free of its valid flag in both searches

The two copies of out_tag must agree in every state reached from a start of zeros. As a control,
the transform's marker is allowed without its valid flag, and the search must then find them
apart.
"""

import argparse
import collections
import itertools
import sys

TAGS = (0, 1, 2)
DELAY = 6


def step(state, front, reset, marker, valid, queued):
    (delay_valid, delay_sop, fft_valid, fft_sop, fft_tag, sop0, hold, sop_delay, out_tag) = state
    start = fft_valid and fft_sop

    # core clock: rotator control
    following_sop0 = 0 if reset else int(start)
    following_hold = (fft_tag if start else hold[0], fft_tag)

    # front branch: the transform's last stage and the rotator's marker delay
    if front:
        following_tag = tuple(hold[i] if sop_delay & (1 << (DELAY - 1)) else out_tag[i] for i in (0, 1))
        if delay_sop:
            fft_tag = queued
        fft_valid, fft_sop = (0, 0) if reset else (delay_valid, delay_sop)
        delay_valid, delay_sop = (0, 0) if reset else (valid, marker)
        sop_delay = 0 if reset else ((sop_delay << 1) | sop0) & ((1 << DELAY) - 1)
        out_tag = following_tag

    return (delay_valid, delay_sop, fft_valid, fft_sop, fft_tag, following_sop0, following_hold, sop_delay, out_tag)


def search(marker_needs_valid):
    start = (0, 0, 0, 0, 0, 0, (0, 0), 0, (0, 0))
    seen = {start}
    queue = collections.deque([start])
    while queue:
        state = queue.popleft()
        for front, reset, marker, valid, queued in itertools.product((0, 1), (0, 1), (0, 1), (0, 1), TAGS):
            if marker_needs_valid and marker and not valid:
                continue
            following = step(state, front, reset, marker, valid, queued)
            if following not in seen:
                seen.add(following)
                queue.append(following)
    apart = [state for state in seen if state[8][0] != state[8][1]]
    rule = "with" if marker_needs_valid else "without"
    print(f"marker {rule} its valid flag: {len(seen)} states, {len(apart)} where the copies of out_tag differ")
    return apart


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--marker-alone", action="store_true")
    arguments = parser.parse_args()

    failed = []
    if search(not arguments.marker_alone):
        failed.append("loading tag_hold in every cycle changes out_tag")
    if not search(False):
        failed.append("the control, a marker without its valid flag, shows no difference")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print("PASS: out_tag is the same whether tag_hold loads at a start of path or in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
