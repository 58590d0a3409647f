Spare cells and revision 2
==========================

spares1 is revision 1's routed layout (eco1) with spare cells in its free
sites, the mask set of grade 1062. rev2 is revision 2 made on spares1 with
metal alone. Both were built by ``make spares`` and ``make rev2`` in their
own build folders, and their whole sign-offs are so_spares_full (at 7b939c9)
and so_rev2_full (at ca5bc55).

Spare cells (spares1)
---------------------

``flow/spares.tcl`` took 504 fill cells out, put 549 spares into 61 groups on
a grid of 9 by 8 points (23.9 by 22.4 um), and the finish filled what they
left open with 1,047 smaller fill cells. No cell of eco1 moved, changed size
or was removed. Points over a memory went 2 um beyond its nearest edge that
faces standard cells. The first layout placed each group with the detailed
placer, which put a tie-low cell and an AOI21 of group r0c3 beside the
operand memory O0 under held M2 wiring, and the router found no access to
their pins.
The stage now places each spare itself, at the free sites nearest the
group's point where no other net is wired on M1, V1 or M2 over the cell and
0.1 um beside it, and every pin had access.

===================== ===== ========== =============================
Type                  Count Area (um2) Leakage, tied low, TT (nW)
===================== ===== ========== =============================
SDFHx1 (scan flop)    61    22.23      158.9
INVx1                 61    2.67       31.7
NAND2x1               61    5.34       23.0
NOR2x1                61    5.34       63.6
TIEHIx1               61    2.67       0.1
TIELOx1               61    2.67       0.1
AOI21x1               21    2.45       22.5
XOR2x1                21    3.67       42.3
BUFx2                 21    1.53       27.7
OAI21x1               20    2.33       11.0
XNOR2x1               20    3.50       43.8
BUFx4                 20    2.04       45.8
AO22x1                20    2.62       14.8
HB1xp67               20    1.17       9.9
INVx3                 20    1.46       31.2
all                   549   61.69      526.6
===================== ===== ========== =============================

The table is ``scripts/spare_table.py`` on the stage's list, with LEF areas
and the typical corner's leakage in the state that tied-low inputs give.
The leakage is about 0.001% of the slice's power. ``scripts/spare_reach.py``
found every one of the 9,146 registers within 16.4 um of a group (median
8.7 um). The worst is ``u_cmac[7].u_cell.sample_x[1]``. Of the types in a
third of the groups, the farthest register is 34 to 56 um from the nearest
one.

The 61 tie nets were routed on M2 to M4 in a session of their own with the
57,158 other nets held, in 11 s, and spliced into the layout. The router
left no marker, and the finish's rule check found none.

![spares1, the standard cells by unit with the spare groups framed (make spares-picture)](spares1.png)

================================ ============== ==============
Figure (flow's final timing)     eco1           spares1
================================ ============== ==============
setup at SS, func                +42.6 ps       +42.6 ps
setup at SS, capture             +43.9 ps       +43.9 ps
hold at FF, every mode           +7.5 ps        +7.5 ps
cell area                        21,666 um2     21,728 um2
================================ ============== ==============

Sign-off (so_spares_full, whole run, ``--record``) passed 30 checks, with
setup +65.4 ps and hold +7.3 ps, power 79.8 mW at TT (estimate), and the
frozen table (ports, pins, pin order, outline and placement against eco1's
final DEF) unchanged, no cell of eco1 moved, resized or removed, and 61
nets routed again, the tie nets. The check counted 488 cells added, 61
fewer than the stage placed, the count of the tie-high cells, which connect
to no net. That count and the 61 nets now stand as goals, which
so_spares_goals (frozen and goals alone, after the whole run) found met;
its goals of throughput and die area had no figure in that partial run.
equiv and rtl passed against revision 1. so_spares_full ran before the
corner bench joined the configuration, and so_spares_bench then ran the
bench and coverage with it: every run passed, 99.4% of lines and 96.7% of
branches. The own checks
(``make spares-own``) passed: idle 6.1% and partial load 46.9% of 31.47 mW,
utilization 54.02% at the floorplan and 56.33% routed, 9,053 flops in 8
chains of 1,131 or 1,132 with the 61 spare flops left out of the count, and
the bump rails equal to release 1.0's.

Revision 2 (rev2)
-----------------

``rev2/spare_patch.v`` states the change as the new next state of
``u_ring.read_word[3]`` and of ``u_tap.dr_shift[28]`` and ``[29]``, from the
old one and signals of the layout that ``rev2/spare_patch.toml`` names.
``scripts/spare_patch.py points`` found each signal given as a function by
exhaustive simulation over every register in its cone. Every net that
decodes the address byte as a whole, or its lower bits, runs on M6 or M7,
so the change reads the byte bit by bit. Every net of ``in_data[2]`` runs
on M5, which sets the change's top layer at M5.

================== ======================== =================================
Input              Net                      Found as
================== ======================== =================================
old next state     ``eco1__012599_``,       D of each register
                   ``eco1__046237_``,
                   ``_046115_``
address bits 7..4  ``_012335_``             in_data[7:4] = 0, 4 registers
address bits       ``net464``,              the inverse of each bit
3 to 0             ``_000011_``,
                   ``net6077``,
                   ``net6125``
taken or reset     ``_012515_``             10 registers
parser running     ``eco1__012554_``        3 registers
memory test seen   ``_008906_``             QN of ``u_ring.u_bist_sync.stage2``
capture, IDCODE    ``eco1__046170_``,       4 registers each
                   ``eco1__046162_``
================== ======================== =================================

The first synthesis onto every spare type gave 14 gates, with an AOI21 and
an inverter behind ``read_word[3]``'s old cone. The nearest AOI21 stood
22 um from that register, and capture mode, which times the ring node at
941 ps, then missed setup there by 3.6 ps (161.7 ps before the change). The
change is now synthesized onto the types that every group holds, and the
gates behind an old next state are bound first, beside the old cone's
driver and its register:

====== ========= ======================= ============ =============
Gate   Type      Spare                   Distance     Behind old
                                          (um)         next state
====== ========= ======================= ============ =============
_16_   INVx1     spare_r1c3_inverter     11.3         yes
_17_   INVx1     spare_r1c5_inverter     15.8         yes
_19_   INVx1     spare_r5c5_inverter     0.9          yes
_15_   NAND2x1   spare_r1c3_nand         11.0         yes
_18_   NAND2x1   spare_r1c5_nand         15.6         yes
_29_   NAND2x1   spare_r5c5_nand         0.8          yes
_21_   INVx1     spare_r4c5_inverter     16.8         
_25_   INVx1     spare_r5c4_inverter     24.6         
_14_   NAND2x1   spare_r2c5_nand         12.0         
_20_   NAND2x1   spare_r5c6_nand         23.1         
_22_   NAND2x1   spare_r4c5_nand         13.9         
_24_   NAND2x1   spare_r5c4_nand         26.9         
_26_   NAND2x1   spare_r4c4_nand         26.8         
_28_   NAND2x1   spare_r6c5_nand         26.0         
_23_   NOR2x1    spare_r4c5_nor          16.5         
_27_   NOR2x1    spare_r5c5_nor          6.2          
====== ========= ======================= ============ =============

The 38 changed nets (16 new, the 9 tie nets of the bound spares' groups and
the nets that gain or lose a pin) were routed on M2 to M5 with the 57,197
other nets held, and spliced into spares1's final DEF. The router left no
marker, and the finish placed no fill. ``scripts/layer_changes.py`` between
the two final DEFs finds exactly those 38 nets changed:

====== ======== ======
Layer  Removed  Added
====== ======== ======
V1     72       88
M2     138      135
V2     114      123
M3     129      169
V3     50       121
M4     39       200
V4     1        210
M5     1        114
====== ======== ======

============ ================================================================
Changed nets Names
============ ================================================================
new, 16      ``rev2__01_``, ``rev2__02_``, ``rev2__03_``, ``rev2__04_``,
             ``rev2__05_``, ``rev2__06_``, ``rev2__07_``, ``rev2__08_``,
             ``rev2__09_``, ``rev2__10_``, ``rev2__11_``, ``rev2__12_``,
             ``rev2__13_``, ``rev2_dr_shift_28_next``,
             ``rev2_dr_shift_29_next``, ``rev2_read_word_3_next``
tie, 9       ``spare_r1c3_tied``, ``spare_r1c5_tied``, ``spare_r2c5_tied``,
             ``spare_r4c4_tied``, ``spare_r4c5_tied``, ``spare_r5c4_tied``,
             ``spare_r5c5_tied``, ``spare_r5c6_tied``, ``spare_r6c5_tied``
joined, 13   ``_000011_``, ``_008906_``, ``_012335_``, ``_012515_``,
             ``_046115_``, ``eco1__012554_``, ``eco1__012599_``,
             ``eco1__046162_``, ``eco1__046170_``, ``eco1__046237_``,
             ``net464``, ``net6077``, ``net6125``
============ ================================================================

These are the masks that revision 2 costs: V1 to M5. M1 and the base layers
carry no change, and sign-off's frozen check holds V5 to M9.

Slack at the rewired data pins (``make rev2-patch-slack``, the flow's final
parasitics), setup at SS and hold at FF:

=============================== ========== ========== ========== ==========
Pin and mode                    setup,     setup,     hold,      hold,
                                spares1    rev2       spares1    rev2
=============================== ========== ========== ========== ==========
``read_word[3]``, capture       +161.7 ps  +71.7 ps   +39.4 ps   +48.6 ps
``read_word[3]``, func          +7,009 ps  +6,919 ps  +39.4 ps   +48.6 ps
``dr_shift[28]``, every mode    +38.47 ns  +38.42 ns  +36.6 ps   +59.3 ps
``dr_shift[29]``, every mode    +38.36 ns  +38.29 ns  +25.2 ps   +52.5 ps
=============================== ========== ========== ========== ==========

The worst slack of the layout moved from +42.6 to +40.8 ps in func and from
+43.9 to +42.1 ps in capture (flow's final timing); hold stays +7.5 ps at FF.

A first sign-off of this change, stopped once its electrical check had
failed, found the ring
node's ``in_data[2]`` net over the 320 ps slew limit at 19 pins (355 ps),
because the gate that taps it had been bound 24 um away and the whole net
was routed again around the new branch. The binding now places a gate that
taps a net of the layout by that net's driver, and trades spares between
gates of one type. In the flow's timing the net's worst slew went from
216 ps in spares1 to 370 ps with the first binding and 263 ps with the
present one, and the memory test copy's net (``_008906_``) from 50 to
260 ps.

Sign-off
~~~~~~~~

so_rev2_full, the whole sign-off of rev2 with ``--record``, passed 30
checks in 53 minutes at 10 cores:

=============================== ==============================================
Figure                          so_rev2_full
=============================== ==============================================
setup, every mode at SS         +63.7 ps
hold, every mode                +7.3 ps at FF
port registers' clock arrival   8.7 ps of 47.1 ps from the mean
electrical                      25 of 25, no pin over the slew limit
frozen against spares1          0 changes to base layers, ports, pins, pin
                                order, outline and V5 to M9; 0 cells added,
                                removed, moved or resized; 38 nets rerouted,
                                the stage's 38 (goals)
equiv, rtl                      pass against the synthesis of the patched RTL
                                and against it; 593 of 29,111 rtl points on
                                20,000 random cycles
bench                           17 of 17, with revision 2's runs; the corner
                                bench at ``+revision=2`` runs in coverage
                                and mutants; gatesim 24 of 24
coverage, mutants               99.4% and 96.8%; 29 of 30 and 20 of 20
static drop, power              VSS 1.86%, VDD 1.23%; 79.8 mW at TT
                                (estimates)
DRC, LVS, routing               0 violations; pass
=============================== ==============================================

The own checks (``make rev2-own``) passed: idle 6.1% and partial load 46.9%
of 31.47 mW, SLVT 5.7% of 52,884 cells, utilization 56.33% routed, 9,053
flops in 8 chains of 1,131 or 1,132 with the 61 spare flops left out (the
533 spares left unused are listed, and each listed flop's clock is tied),
the memory test and TAP runs of revision 2's bench on the netlist, the
self-tests, and the bump rails equal to release 1.0's.

Revision 2's bench runs are listed in doc/design_review.rst (Review of
revision 2). Sign-off's random draw of mutants touched neither changed
line; ``tests/bench/rev2_mutants.sh`` planted five mutants of the change
(bit 3 ahead of the synchronizer, constant 0, at bit 4, from the core reset
copy, and IDCODE version 1), and each failed at least one run.

Rebuilt from a clean checkout
-----------------------------

In a clean clone with an empty build folder (ci13, after its CI run),
``make rev2`` rebuilt eco1's and spares1's final DEF and netlist byte for
byte, and stopped at the points step, which wrote into a folder that did
not exist yet. With that fixed (2db8ba8) it went on to rev2's final DEF,
netlist and binding table, byte for byte those above, in 5 minutes from
spares1.

Release 1.3
-----------

release13 (runs/runs.rst) ran the five configurations together with the
release bars from a clean checkout of a9ee4f4, and spares1 and revision 2
each ended in SIGNOFF PASS: their frozen checks and goals were met again
(488 cells added and 61 tie nets routed for spares1; 38 nets rerouted and
no cell added, removed, moved or resized for revision 2), with the
figures of so_spares_full and so_rev2_full but for the mutants, where a
release counts only the design's own bench (28 of 30 and 19 of 20). The own
checks passed on both layouts.
