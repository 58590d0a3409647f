ECO 1: clip count and IDCODE revision
=====================================

Revision 1 adds the clip count CLIPPED (ring address 0x04) and the IDCODE
version 1 to the routed layout of release 1.0 (run14) without moving a cell
of it. The RTL, bench and model changes are the patches of ``eco/``, and
``make eco`` applies them to a copy, synthesizes the patched RTL and runs the
ECO stage (``flow/eco.tcl``) on the release's final database into
``build/eco1``. The run is called eco1, and its whole sign-off full7.

What changed
------------

The miter of the release's and the patched synthesis, cut at the registers
and reduced by ABC, left 25 endpoints that changed besides the 49 new
registers: the 16 bits of ``u_ring.read_word`` (the register value mux gains
CLIPPED), the 8 bits of ``u_ring.ring_out_data`` (a read of 0x04 now returns
status 0x01 and the data) and ``u_tap.dr_shift[28]`` (IDCODE version). An
earlier version of the script compared the two syntheses by random patterns
only. It missed ``ring_out_data``, whose change shows only for a read of
address 4 in the last byte of a packet, and sign-off's equivalence check
failed on those 8 registers. The miter replaced the patterns.

The cones of those endpoints and of the new registers were copied from the
patched synthesis, 526 gates, and the release's old cones of the changed
registers, 243 cells, were removed because nothing read them any more. The
new cells were legalised with every cell of the release locked. The counter's
incrementer came from synthesis as a chain of AND gates and missed setup by
25 ps at global route in the first trial. The stage now sizes and buffers the
new cells for setup and hold with the release held, which took the counter
to +44 ps at global route.

The first stitching put each new register after the nearest register on its
clock net and left the chains 1,125 to 1,154 flops long, which the own scan
check refuses. New registers now go after the nearest register of a shortest
chain, and the chains are 1,131 or 1,132 flops long with their tails
unchanged. Twelve of those links came straight from a register of the
release, whose net is held, and missed hold in shift by up to 2.1 ps at FF;
a buffer beside each new register now delays them, and hold is back to the
release's +7.5 ps in the flow's timing.

Cells and nets
--------------

=========================== ========= ========================================
Figure                      eco1      Source
=========================== ========= ========================================
registers added             49        counter 16, clip flag 1, return 16,
                                      node copy 16
cells added                 614       sign-off frozen check (49 registers,
                                      526 gates, 39 of repair)
cells removed               243       the old cones of 25 registers
cells moved or resized      0
nets routed again           1,239     sign-off frozen check (931 that the
                                      stage marked)
fill cells given way        537       of 97,869
scan chains                 1,131 to  9,053 flops, tails unchanged
                            1,132
ECO stage time              75 s      synthesis to GDS at 8 layout threads
=========================== ========= ========================================

The ECO configuration bounds cells added, cells removed and nets routed again
at 15% above these figures (660, 280 and 1,380), and cells moved or resized
at zero, so that a rebuild which grows the patch fails sign-off's goals.

Before and after
----------------

================================ ================= ==================
Figure                           run14 (full6)     eco1 (full7)
================================ ================= ==================
setup, worst mode, SS            +65.6 ps          +65.4 ps
hold, worst mode, FF             +7.3 ps           +7.3 ps
port register skew (core_clk)    7.9 ps            8.6 ps
VSS drop at full load            1.86%             1.86%
VDD drop at full load            1.23%             1.23%
power at full load, TT           79.7 mW           79.8 mW
idle cell power                  6.1%              6.1%
partial-load cell power          46.9%             46.9%
cell area                        7,813.6 um2       7,857.9 um2
wire length                      336,508 um        344,420 um
routed cells                     51,964            52,335
================================ ================= ==================

Power, drop and the ratios are estimates, since the memories have
typical-only views. The ratios come from the own power check on each
layout.

Sign-off
--------

full7 is sign-off's whole run on the eco1 layout with the revision 1
configuration, at 0289d87 with 8 cores (55 minutes, beside other jobs). Its
last lines::

    PASS  frozen       6 of 6 items passed, 450 s
            note: placement: frozen.except allows 243 changes
    PASS  mutants      2 of 2 items passed, 3083 s
    PASS  rtl          7 of 7 items passed, 3290 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dassie_corr_eco1: 30 passed; not applicable: antenna, levels, faults, record

It recorded revision 1's figures in runs/signoff.csv. While it ran, the ECO
stage was run once more after a change to its summary lines only; the
layout it wrote gave views equal to the committed ones, and the clean
rebuild of the release run is the one that counts.

The own checks on eco1 pass: idle 6.1% and partial load 46.9% of full-load
cell power (31.46 mW), SLVT 5.7% of 52,335 cells, the four-state reset run,
utilization 56.17%, 72 + 72 bump feed points, the scan of 9,053 flops
through every chain with 75 captures, memory test and TAP on the netlist, and
the self-tests.

Not checked: the count after a scan, which the specification leaves
undefined, and whether a window under way at a realignment is counted, which
the specification does not settle. Mutants of the new logic were drawn and
caught in two draws of the rotator and the ring node alone, outside
sign-off's own draw; in sign-off's draw the survivor is mutant 2 of release
1.0, proved unreachable. Those two draws left eight survivors in release
1.0's logic, which the bench does not reach: conditions of the SKIPPED copy
(SKIPPED is always zero at 17 cells), bit 3 of WDATA, the delays behind the
acknowledge and request synchronizers, the ``!weight_write`` term of the
return register's clock enable, the reset value of the acknowledge toggle,
and ``tag_hold`` in the rotator. A later corner bench and four proofs
answer them, with three that survive (the dassie-corr design review,
section Review of release 1.1).

Release 1.1
-----------

release11 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of f22bd17 with an empty build folder (89 minutes). It
rebuilt run14 and eco1 byte for byte. The last lines of its two sign-off
runs::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dassie_corr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dassie_corr_eco1: 31 passed; not applicable: antenna, levels, faults

The own checks of both layouts ran beside them and passed.
