Held route: stand-in for a metal-only change
============================================

The routed, filled layout of revision 1 (``build/eco1/6_final.def``, 155,936
components and 57,158 nets) was given a stand-in change: the wiring of 24
nets was stripped, and the result taken as the patched DEF. The nets are 20
short signal nets of 2 to 4 pins, one from each region of a 7 by 5 grid over
the die that had one clear of the memories, three long ones in the
south-west, the centre and the north-east, and the net of the TIELO cell
``_084004_``, which holds the scan enables of the shift and capture clock
gates. ``flow/route_held.tcl`` routed them on M2 to M4 with 4 threads,
``scripts/def_splice.py`` spliced them into the patched DEF, and
``flow/check_held.tcl`` checked the original and the spliced DEF.

Result
------

======================================= ==================== ====================
Figure                                  release (eco1)       spliced
======================================= ==================== ====================
rule markers, whole die                 0                    0
opens on the 24 nets                    0                    0
wiring check of the layout tool         0 faults             0 faults
NETS entries unlike the patched DEF     n/a                  24, the listed nets
other sections unlike the patched DEF   n/a                  none
wire of the 24 nets                     351.8 um             358.0 um
vias of the 24 nets                     195                  305
layers of the three long nets           M2 to M7             M2 to M4
======================================= ==================== ====================

The 57,134 held nets went in with 1,043,010 boxes and came out with the
same, and the splice found each one's shapes equal to its wiring in the
patched DEF. The detailed router left five spacing markers (two on M2, one
on M3, two on M4) after its first pass and none after the second. A diff of
the spliced DEF against the release itself shows only the 24 entries.

New wiring, each via on the lower of its layers:

===== ====== =====
Layer Wires  Vias
===== ====== =====
M1    0      71
M2    91     106
M3    127    128
M4    72     0
all   290    305
===== ====== =====

The short nets came back within 0.6 um of their old length, and 13 of them
that had no M4 before now use it. The long nets lost their M5 to M7 wire,
which the stand-in had stripped, and run on M3 and M4, 1 to 3% longer.
Nothing above M4 differs from the patched DEF.

Run times
---------

=============================== ============ ==================================
Step                            Time         Of which
=============================== ============ ==================================
held route                      11 to 21 s   conversion 0.9 to 1.9 s, global
                                             route 0.4 to 1.0 s, detailed
                                             route 7.4 to 13.8 s
splice                          33 to 50 s
rule and open check, each DEF   2 to 5 s     rule check 1.6 to 2.2 s
splice self-test                1 s          104 to 116 s on the real pair
=============================== ============ ==================================

The ranges are three runs on a shared machine, which gave the same DEF.

Faults
------

Each of these was seen to stop its step:

======================================== =========================================
Input                                    Stop
======================================== =========================================
layers M2 to M3                          global route: a memory pin on M4 lies
                                         above the range
layers M3 to M4                          three end-of-line markers at the M2 pin
                                         access of ``_007780_``
release DEF, long nets listed            ``_024484_`` has old wire on M5
a net not in the DEF listed              before routing
one M3 wire of ``_001989_`` removed      check: two pieces, two min-area markers
one M3 wire of ``_000219_`` moved 36 nm  check: two pieces, one min-area marker
the patched DEF itself                   check: 24 nets without wire
======================================== =========================================

The seven faults of ``scripts/test_def_splice.py`` stopped the splice both on
its small pair and on this pair. With the held nets' shape comparison taken
out of ``def_splice.py``, the test failed on the moved held net.

Open points
-----------

A listed net is routed whole. Where a real change only adds a pin to a net
that has wire above the top layer, the run stops, and the range must reach
that layer, since the old wire can't be kept in part. A listed net of fewer
than two pins needs no wire and passes. The rule check of the spliced DEF
ran over the whole die. Timing of the spliced layout was not part of this
run.
