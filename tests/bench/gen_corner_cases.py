#!/usr/bin/env python3
"""Stimulus tables and expected output words of the corner bench's runs, from the reference model of
revision 4, whose filter revision 5 shares (make rev4-sources)."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ROOT / "build" / "rev4" / "src"
if not (SOURCES / "applied").exists():
    sys.exit(f"no sources in {SOURCES}, run make rev4-sources")
sys.path.insert(0, str(SOURCES / "tests" / "cases"))

from gen_cases import BLOCK, HISTORY, SPECTRA, Case, random_weights, tone_table  # noqa: E402

HERE = ROOT / "tests" / "cases" / "ring_corners"


def odd_flags(rng):
    """One frame with antennas 1, 3, 9 and 11 flagged and their even partners live."""
    flags = 0x0A0A
    case = Case("odd_flags", 0x0DDF1A65, 1, tone_table(rng, 24, 56), random_weights(rng), (flags, 0, 0))
    n_blocks = HISTORY + SPECTRA
    words = case.segment(n_blocks * BLOCK)
    case.expect(words, n_blocks, [flags])
    return case


def frame_reset(rng):
    """A frame cut by a core reset 500 samples into spectrum 8, then a frame with antennas 0, 2, 9 and 11 flagged."""
    flags = 0x0A05
    case = Case("frame_reset", 0x0C0E5E70, 1, tone_table(rng, 24, 56), random_weights(rng), (flags, 0, 0))
    case.segment((HISTORY + 8) * BLOCK + 500)
    n_blocks = HISTORY + SPECTRA
    words = case.segment(n_blocks * BLOCK)
    case.expect(words, n_blocks, [flags])
    return case


def memory_test(rng):
    """A frame that memory test interrupts and that never leaves, then a frame after the core reset."""
    case = Case("memory_test", 0x3A4C7E57, 1, tone_table(rng, 24, 56), random_weights(rng))
    n_blocks = HISTORY + SPECTRA
    case.segment(n_blocks * BLOCK)
    words = case.segment(n_blocks * BLOCK)
    case.expect(words, n_blocks, [0])
    return case


def cut_flags(rng):
    """Five frames after FLAGS writes cut off by a ring reset, one segment each. The bench judges a
    frame by which antennas leave nonzero dumps, so the case has no expected words."""
    case = Case("cut_flags", 0x5EC37AAD, 1, tone_table(rng, 24, 56), random_weights(rng))
    for _ in range(5):
        case.segment((HISTORY + SPECTRA) * BLOCK)
    return case


CASES = (odd_flags, frame_reset, memory_test, cut_flags)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the files instead of writing them")
    arguments = parser.parse_args()

    HERE.mkdir(exist_ok=True)
    stale = []
    for make in CASES:
        rng = random.Random(make.__name__)
        for name, text in make(rng).files().items():
            text = text.replace("tests/cases/gen_cases.py", "tests/bench/gen_corner_cases.py")
            path = HERE / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(name)
            else:
                path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
