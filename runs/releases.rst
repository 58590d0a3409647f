Releases
========

A release is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` in a clean
checkout with an empty build folder. It builds every layout of the release
with its views, runs the sign-off command on each configuration with the
release bars, and runs the own checks of each layout beside it. The runs are
rows of runs/runs.rst.

========= ======= ================================================ =========
Release   Commit  Configurations                                   Run
========= ======= ================================================ =========
1.0       e72a061 release 1.0                                      release1
1.1       f22bd17 release 1.0, revision 1                          release11
1.2       b62c7ce release 1.0, revision 1, speed grade 1200        release12
1.3       a9ee4f4 release 1.0, revision 1, speed grade 1200,       release13
                  spares1, revision 2
1.4       0fe256e release 1.0, revision 1, speed grade 1200,       release14
                  spares1, revision 2, revision 3
1.5       db01852 release 1.0, revision 1, speed grade 1200,       release15
                  spares1, revision 2, revision 3, compact layout
========= ======= ================================================ =========

Release 1.0
-----------

========== ==================================================================
Item       Value
========== ==================================================================
Commit     e72a061 (later commits rebuild the same layout, byte for byte)
Run        release1: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
           clean checkout with an empty build folder, 52 minutes
Verdict    SIGNOFF PASS, release bars: 30 passed; frozen, antenna, levels and
           faults not applicable
Layout     byte for byte the DEF, netlist and synthesis of run14; views equal
           the committed ones
Own checks pass on run14: power ratios, SLVT, four-state reset, utilization,
           bump feed points, scan through every chain, memory test and TAP on
           the netlist, self-tests
========== ==================================================================

Misses that stand, each within its bar:

- At a release only the design's own bench counts for mutants, so mutants
  19 and 98 count as survivors there (28 of 30 and 19 of 20, against 85%
  and 70%). The back-branch bench catches both in every other run.
- Mutant 2 survives every bench. The enumeration of
  ``tests/bench/slot_compare.py`` shows that no reachable state tells it
  apart.
- 598 of 28,964 compare points of the rtl check, in the transform's
  multipliers, rest on 20,000 random cycles and are not proved.
- Power, drop and memory timing rest on the memories' typical-only views and
  are estimates.

The RTL was frozen at 800ff6c and changed once before release 1.0, at
5a90b88, where the power breakdown by unit (runs/power_breakdown.rst) called
for clock gates on six register groups.

Release 1.1
-----------

======================================= ============================================
Item                                    Value
======================================= ============================================
Commit                                  f22bd17 (later commits change documents
                                        only)
Run                                     release11: ``make signoff THREADS=8
                                        SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
                                        in a clean checkout with an empty build
                                        folder, 89 minutes
Verdict, release 1.0 configuration      SIGNOFF PASS with the release bars: 30
                                        passed; frozen, antenna, levels and faults
                                        not applicable; figures within 2% of the
                                        record
Verdict, revision 1 configuration       SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; figures within 2% of the record
Layout                                  release 1.0 byte for byte the DEF and
                                        netlist of run14; revision 1 byte for byte
                                        the DEF of eco1; views equal the committed
                                        ones
Own checks                              pass on both layouts, run beside the
                                        sign-off: power ratios, SLVT, four-state
                                        reset, utilization, bump feed points, scan
                                        through every chain, memory test and TAP on
                                        the netlist, self-tests
======================================= ============================================

The chip took revision 1. The misses that stand, each within its bar, are
those of release 1.0, with 595 of 29,111 rtl points on random cycles in
revision 1.

Release 1.2
-----------

======================================= ============================================
Item                                    Value
======================================= ============================================
Commit                                  b62c7ce (later commits change documents
                                        only)
Run                                     release12: ``make signoff THREADS=8
                                        SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
                                        in a clean checkout with an empty build
                                        folder, 132 minutes
Verdict, release 1.0 configuration      SIGNOFF PASS with the release bars: 30
                                        passed; frozen, antenna, levels and faults
                                        not applicable; figures within 2% of the
                                        record
Verdict, revision 1 configuration       SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; figures within 2% of the record
Verdict, speed grade 1200 configuration SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; figures within 2% of the record
Layout                                  release 1.0 byte for byte the DEF and
                                        netlist of run14, revision 1 byte for byte
                                        the DEF of eco1, speed grade 1200 byte for
                                        byte the DEF of grade1; views equal the
                                        committed ones
Own checks                              pass on all three layouts, run beside the
                                        sign-off: power ratios, SLVT, four-state
                                        reset, utilization, bump feed points, scan
                                        through every chain, memory test and TAP on
                                        the netlist, self-tests, and for the grade
                                        its bump rails against release 1.0's
======================================= ============================================

The chip took revision 1, in grade 1062 or in speed grade 1200. The misses
that stand, each within its bar, are those of release 1.0. At a release only
the design's own bench counts for mutants, so mutants 19 and 99 survive in
both grades' configurations (28 of 30 and 19 of 20), and 595 (revision 1)
and 597 (grade 1200) of 29,111 rtl points rest on random cycles.

Release 1.3
-----------

======================================= ============================================
Item                                    Value
======================================= ============================================
Commit                                  a9ee4f4 (later commits add ``make
                                        layout-sums`` and change documents only)
Run                                     release13: ``make signoff THREADS=8
                                        SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
                                        in a clean checkout with an empty build
                                        folder and an empty HOME, 140 minutes
Verdict, release 1.0 configuration      SIGNOFF PASS with the release bars: 30
                                        passed; frozen, antenna, levels and faults
                                        not applicable; record 16 of 16
Verdict, revision 1 configuration       SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; record 16 of 16
Verdict, speed grade 1200 configuration SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; record 16 of 16
Verdict, spares1 configuration          SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; record 16 of 16; frozen against
                                        eco1 and its goals (488 cells added, 61 nets
                                        rerouted, none moved, resized or removed)
                                        met
Verdict, revision 2 configuration       SIGNOFF PASS with the release bars: 31
                                        passed; antenna, levels and faults not
                                        applicable; record 16 of 16; frozen against
                                        spares1 (base layers, ports, pins, pin
                                        order, outline, V5 to M9) and its goals (38
                                        nets rerouted, no cell added, removed, moved
                                        or resized) met
Layout                                  the views of all five layouts equal the
                                        committed ones byte for byte (sign-off's
                                        rebuilt check, and a file compare of every
                                        view); the earlier builds were no longer on
                                        this machine, so their DEFs were not
                                        compared; runs/release13_sums.txt gives the
                                        sha256 of each layout's final DEF and
                                        netlist (``make layout-sums``)
Own checks                              pass on all five layouts, run beside the
                                        sign-off: power ratios, SLVT, four-state
                                        reset, utilization, bump feed points, scan
                                        through every chain (the 61 spare flops left
                                        out in spares1 and revision 2), memory test
                                        and TAP on the netlist, self-tests, and for
                                        the grade, spares1 and revision 2 their bump
                                        rails against release 1.0's
======================================= ============================================

The figures of each configuration in release13:

==================================== ============= ============= ============= ============= =============
Figure (release13)                   Release 1.0   Revision 1    Grade 1200    spares1       Revision 2
==================================== ============= ============= ============= ============= =============
Setup, worst mode and corner         +65.6 ps      +65.4 ps      +30.7 ps      +65.4 ps      +63.7 ps
Hold, worst mode and corner          +7.3 ps       +7.3 ps       +7.9 ps       +7.3 ps       +7.3 ps
Port registers' clock arrival, worst 8.3 ps        8.6 ps        9.8 ps        8.6 ps        8.7 ps
Drop VSS, VDD (estimate)             1.86%, 1.23%  1.86%, 1.23%  1.75%, 1.15%  1.86%, 1.23%  1.86%, 1.23%
Power at TT (estimate)               79.7 mW       79.8 mW       91.0 mW       79.8 mW       79.8 mW
Coverage, lines and branches         99.3%, 96.5%  99.4%, 96.7%  99.4%, 96.7%  99.4%, 96.7%  99.4%, 96.8%
Mutants under the release bars       28 of 30,     28 of 30,     28 of 30,     28 of 30,     28 of 30,
                                     19 of 20      19 of 20      19 of 20      19 of 20      19 of 20
rtl points on random cycles          598 of 28,964 595 of 29,111 90 of 29,111  595 of 29,111 593 of 29,111
==================================== ============= ============= ============= ============= =============

The chip takes revision 2 on spares1 in grade 1062 and revision 1 (grade1)
in speed grade 1200. The spare-cell layout and revision 2 had first been
signed off on whole runs of their own, so_spares_full at 7b939c9 and
so_rev2_full at ca5bc55, both SIGNOFF PASS. For revision 2 and the grade,
release13 gave the same figures as so_rev2_full and g1full, but for the
mutants, of which a release counts only those that the design's own bench
catches (28 of 30 and 19 of 20), and for the grade's rtl check, which left
90 of 29,111 points to random cycles, not 597.

Misses that stand, each within its bar:

- At a release only the design's own bench counts for mutants, so the
  back-branch request's mutants (19 and 98 in release 1.0's draw, 19 and 99
  in the others) count as survivors, though the back-branch bench catches
  both in every other run.
- Mutant 2 survives every bench, and the enumeration of
  ``tests/bench/slot_compare.py`` shows that no reachable state tells it
  apart.
- The rtl points in the table rest on 20,000 random cycles.
- Power, drop and memory timing are estimates.

Release 1.4
-----------

======================================= ============================================
Item                                    Value
======================================= ============================================
Commit                                  0fe256e (later commits change the front
                                        gate probe, the hand mutants and documents)
Run                                     release14: ``make signoff THREADS=8
                                        SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
                                        in a clean checkout with an empty build
                                        folder and an empty HOME, 149 minutes
Verdicts                                SIGNOFF PASS with the release bars in all
                                        six configurations, record 16 of 16 in
                                        each: release 1.0 30 passed (frozen,
                                        antenna, levels and faults not
                                        applicable), the other five 31 passed
                                        (antenna, levels and faults not
                                        applicable)
Revision 3                              frozen against release 1.0 (ports, pins,
                                        pin order, outline) and its power_mw goal
                                        (79.621 mW, at most 79.8) met; its extra
                                        benches, the front gate probe among them,
                                        count toward coverage and mutants only
Layouts                                 the final DEF and netlist of release 1.0,
                                        revision 1, the grade, spares1 and revision
                                        2 equal release13's byte for byte (the sums
                                        of runs/release13_sums.txt), and revision
                                        3's equal rev3a's; every view equals the
                                        committed one; runs/release14_sums.txt
                                        gives the sums of all six
Own checks                              pass on all six layouts, revision 3's with
                                        its power targets (partial 44.868% of at
                                        most 45.0%, full 31.2516 mW and idle
                                        1.8811 mW against revision 2's 31.4729 and
                                        1.9299 mW)
Bench checks                            pass (``make bench-checks``): revision 2's
                                        five hand mutants and revision 3's 16
                                        caught, revision 3's port traces equal
                                        revision 2's in all 12 runs, the compare's
                                        self-test, and the probe's 15 planted
                                        errors caught
======================================= ============================================

The figures of each configuration in release14:

==================================== ============= ============= ============= ============= ============= =============
Figure (release14)                   Release 1.0   Revision 1    Grade 1200    spares1       Revision 2    Revision 3
==================================== ============= ============= ============= ============= ============= =============
Setup, worst mode and corner         +65.6 ps      +65.4 ps      +30.7 ps      +65.4 ps      +63.7 ps      +27.5 ps
Hold, worst mode and corner          +7.3 ps       +7.3 ps       +7.9 ps       +7.3 ps       +7.3 ps       +6.4 ps
Port registers' clock arrival, worst 8.3 ps        8.6 ps        9.8 ps        8.6 ps        8.7 ps        11.7 ps
Drop VSS, VDD (estimate)             1.86%, 1.23%  1.86%, 1.23%  1.75%, 1.15%  1.86%, 1.23%  1.86%, 1.23%  1.57%, 1.20%
Power at TT (estimate)               79.7 mW       79.8 mW       91.0 mW       79.8 mW       79.8 mW       79.6 mW
Coverage, lines and branches         99.3%, 96.5%  99.4%, 96.7%  99.4%, 96.7%  99.4%, 96.7%  99.4%, 96.8%  99.4%, 96.9%
Mutants under the release bars       28 of 30,     28 of 30,     28 of 30,     28 of 30,     28 of 30,     28 of 30,
                                     19 of 20      19 of 20      19 of 20      19 of 20      19 of 20      19 of 20
rtl points on random cycles          598 of 28,964 85 of 29,111  90 of 29,111  595 of 29,111 85 of 29,111  86 of 29,135
==================================== ============= ============= ============= ============= ============= =============

The chip takes revision 3 in grade 1062 and revision 1 (grade1) in speed
grade 1200. Every figure of the first five configurations is release13's but
the rtl check's, whose count of points left to random cycles changes from run
to run (595 and 593 in release13 for revision 1 and 2). Revision 3's figures
are so_rev3rec's but that one.

After release14, the front gate probe gained a check that every gate passes
the edge after a cycle in core reset, because the four hand mutants of an
enable without its reset term had not been in the list and three of them
survived every run (the rotator's fails clipped). With the check all four are
caught in every run (20 of 20), and the probe passes its seven runs on
revision 3. release14 ran the probe and the mutant list of 0fe256e.

Misses that stand, each within its bar:

- Revision 3's partial share is 0.13 points inside its target, and its aim
  of 44.0% is not reached (runs/rev3.rst).
- At a release only the design's own bench counts for mutants, so the
  back-branch request's mutants count as survivors, though the back-branch
  bench catches them in every other run. Mutant 2 survives every bench, and
  ``tests/bench/slot_compare.py`` shows that no reachable state tells it
  apart.
- The rtl points in the table rest on 20,000 random cycles.
- Power, drop and memory timing are estimates.

Release 1.5
-----------

======================================= ============================================
Item                                    Value
======================================= ============================================
Commit                                  db01852 (later commits change documents
                                        only)
Run                                     release15: ``make signoff THREADS=8
                                        SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
                                        in a clean checkout with an empty build
                                        folder and an empty HOME, 125 minutes to
                                        the compact layout's sign-off, which
                                        stopped when the disk filled (below) and
                                        ran again in the same checkout with the
                                        same command (25 minutes)
Verdicts                                SIGNOFF PASS with the release bars in all
                                        seven configurations, record 16 of 16 in
                                        each: release 1.0 30 passed (frozen,
                                        antenna, levels and faults not
                                        applicable), the other six 31 passed
                                        (antenna, levels and faults not
                                        applicable)
Compact layout                          frozen against release 1.0 (ports, pin
                                        order), the goals met (throughput, the
                                        compact outline's area, power_mw 79.458 of
                                        at most 79.8 mW); its extra benches count
                                        toward coverage only at a release
Layouts                                 the final DEF and netlist of the six
                                        earlier layouts equal release 1.4's byte
                                        for byte (runs/release14_sums.txt), and the
                                        compact layout's equal compact4's; every
                                        view equals the committed one;
                                        runs/release15_sums.txt gives all seven
Own checks                              pass on all seven layouts, the compact
                                        layout's with its power targets (full
                                        31.1695, partial 13.8897 and idle 1.8354
                                        mW against revision 3's 31.2516, 14.0220
                                        and 1.8811 mW) and the pin height check
Bench checks                            revision 2's five hand mutants and revision
                                        3's 20 caught, revision 3's port traces
                                        equal revision 2's in all 12 runs, the
                                        compare's self-test, and 14 of the probe's
                                        15 planted errors caught in the run; the
                                        fifteenth stopped on the full disk with no
                                        output, and caught when run again alone
                                        (``tests/bench/run_front_probe.sh --errors
                                        15``)
======================================= ============================================

The figures of each configuration in release15:

==================================== ============ ============ ============ ============ ============ ============ ============
Figure (release15)                   Release 1.0  Revision 1   Grade 1200   spares1      Revision 2   Revision 3   Compact
==================================== ============ ============ ============ ============ ============ ============ ============
Setup, worst mode and corner         +65.6 ps     +65.4 ps     +30.7 ps     +65.4 ps     +63.7 ps     +27.5 ps     +44.1 ps
Hold, worst mode and corner          +7.3 ps      +7.3 ps      +7.9 ps      +7.3 ps      +7.3 ps      +6.4 ps      +7.6 ps
Port registers' clock arrival, worst 8.3 ps       8.6 ps       9.8 ps       8.6 ps       8.7 ps       11.7 ps      14.2 ps
Drop, worst rail (estimate)          1.86%        1.86%        1.75%        1.86%        1.86%        1.57%        1.51%
Power at TT (estimate)               79.7 mW      79.8 mW      91.0 mW      79.8 mW      79.8 mW      79.6 mW      79.5 mW
Coverage, lines and branches         99.3%, 96.5% 99.4%, 96.7% 99.4%, 96.7% 99.4%, 96.7% 99.4%, 96.8% 99.4%, 96.9% 99.4%, 96.9%
Mutants under the release bars       28 of 30,    28 of 30,    28 of 30,    28 of 30,    28 of 30,    28 of 30,    28 of 30,
                                     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20     19 of 20
rtl points on random cycles          84 of 28,964 85 of 29,111 90 of 29,111 85 of 29,111 85 of 29,111 86 of 29,135 85 of 29,135
==================================== ============ ============ ============ ============ ============ ============ ============

The chip takes revision 3 in grade 1062, in release 1.0's outline for a row
at a 250 um pitch or as the compact layout for a row at a 200 um pitch, and
revision 1 (grade1) in speed grade 1200. The six earlier configurations gave
release14's figures but the rtl check's count of random points. The compact
layout's are so_compact4rec's, and its mutants check, which had ended in
ERROR there on the front gate probe's build, passes under the release bars,
where only the design's own bench counts.

The disk filled while the compact layout's sign-off ran: the release's seven
builds, the sign-off folders and older builds kept on the machine together
reached its limit. The sign-off command stopped with
``OSError: [Errno 28] No space left on device`` in its coverage and bench
checks, and make's last lines were lost. The earlier builds were removed, and
the compact configuration's sign-off and the probe's fifteenth error ran
again in the release's checkout, on its unchanged builds.

Misses that stand, each within its bar:

- The front gate probe cannot be built against the mutants check's flattened
  netlist, so outside a release the mutants check of revision 3's and the
  compact configuration ends in ERROR; the probe's verdict is that of
  ``tests/bench/run_front_probe.sh``.
- At a release only the design's own bench counts for mutants, so the
  back-branch request's mutants count as survivors, though the back-branch
  bench catches them in every other run. Mutant 2 survives every bench, and
  ``tests/bench/slot_compare.py`` shows that no reachable state tells it
  apart.
- The rtl points in the table rest on 20,000 random cycles.
- Power, drop and memory timing are estimates.

CI times
--------

``bash .ci/run`` in a clean clone of 1e98347 with an empty HOME took 8
minutes on this machine (ci15), and 16.3 minutes at 303bc99 beside a whole
sign-off run (ci13). With revision 3's flow through placement added, it
took 10.4 minutes in a clean clone of 0fe256e, beside the layout builds of
release 1.4 (ci16), and 7.0 minutes in a clean clone of 2eecf59 beside the
bench check of a sign-off run (ci17). With the compact layout's flow through
placement added, it took 6.5 minutes in a clean clone of cb44e1d (ci18), and
6.3 minutes in a clean clone of fb09fe3 after release 1.5 (ci19).
