Compact layout, compact1 to compact4
====================================

The compact layout is revision 3 in an outline of 168.048 x 179.280 um for
a 200 um slice pitch (the dassie-corr specification, section Compact
outline). Its sources are revision 3's (``make rev3-sources``), synthesized
at 941 ps by the release's script, and every run below starts from that
netlist. compact4 is the layout that ships, ``make compact`` at the
placement density of 0.74 with a slew margin at global route, followed by
``make compact-views`` and the own checks.

Runs
----

=========== =================================================================
Run         What changed and what it showed
=========== =================================================================
compact1    first floorplan, south pins in the gap of the south row, density
            0.62; global route overflowed by one track on M6 over O0
compact2    south pins in C2's channel; no overflow, routed clean, sign-off's
            timing, clock and drop checks passed (so_compact2a), but the own
            power check failed all three loads
compact2v   compact2 with VDD on the south-west bump, routed, for the drop
trials      compact2's floorplan placed at 0.70, 0.74, 0.78 and 0.86 and
            judged after the tree and at global route
compact3    compact2's floorplan at 0.74; every own check passes, and sign-off
            (so_compact3rec) failed parasitics, slew and power
compact4    compact3's placement, the port buffer named without brackets and
            10% of each slew limit kept at global route
=========== =================================================================

Floorplan and first placement
-----------------------------

The floorplan of section Compact outline holds the memories at their places
in every run. The first placement stands at 69.17% of the core (7,057.9 um2
of cells, 135 um2 of taps, 13,645.8 um2 of memories), and the routed layout
at 72.06%. ``scripts/region_budget.py`` over ``flow/compact_regions.txt`` on
compact3's placement:

::

    region                           room   planned   padded    placed   padded
                                      um2       um2  density       um2  density
    input and filter                 1618      1027      75%       875      63%
    transform and rotator            4914      1936      47%      2214      53%
    corner turn and fill             3456      1361      47%      1629      56%
    crossbar and CMAC array          4540      2547      67%      2293      60%
    dump packer and ring node         708       487      81%       403      67%
    pin channels (8.1 um in front of each memory's pins): 4159 um2, 1359 um2 of cells at placement, 2799 um2 free
    cells added after placement: 571 um2 in all, 199 um2 in the pin channels

The same count on rev3a reads 487 um2 added after placement, 129 um2 of it
in the pin channels.

Layout
------

compact4's stages, the flow's own timing at SS and FF:

==================== ========= ========= ========== ======== ==========
Stage                Setup SS  Hold FF   Overflow   Markers  Utilization
                     (ps)      (ps)      (gcells)
==================== ========= ========= ========== ======== ==========
floorplan                                                    69.17%
placement            +29.3                                   70%
spares (495 cells)
clock tree, func     +20.2     +5.5                          71%
global route, func   +27.2     +8.7      0, 0
route                                               0
final, func          +29.3     +7.6                 0        72%
final, shift         +456.4    +7.6
==================== ========= ========= ========== ======== ==========

The worst setup path at SS runs inside the rotator's complex multiply
(``u_rotator.ii[3]`` to ``u_rotator.p_re[31]``, +29.3 ps), and the worst
hold path at FF inside the filter's block register (``u_pfb.block_q[4][36]``
to ``u_pfb.block_q[4][47]``, +7.6 ps), followed by the crossbar's select
registers (+8.3 ps). The chains hold 9,058 flops in 8 chains of 1,132 or
1,133, and the 495 spare flops are outside them.

.. image:: compact.png
   :width: 600
   :alt: compact4, standard cells by unit, the memories, the pin sides and the 33 spare groups framed (make compact-picture)

Spare reach
-----------

``scripts/spare_reach.py`` on compact4's ``3_spares.def``, 9,154 registers:
495 spares in 33 groups, every group of all fifteen types on a 6 by 7 grid
(28.0 by 25.6 um). Of the 42 points, 7 fell over a memory with no free
edge near or within half a pitch of another group, and 2 (over C0) were no
register's nearest. The worst register lies 20.9 um from its nearest group
and 21.4 um from a HB1xp67, the farthest type, and the stage fails above
25 um. The 495 spares are 1.05% of the 47,165 placed
logic cells.

First global route
------------------

compact1's first global route overflowed in one gcell:

::

    M6              460010        106212           23.09%             1 /  0 /  1
    Total          2935662        622884           21.22%             1 /  0 /  1
    violation type: Horizontal congestion
        srcs: net:_003198_ net:_024722_ net:net1846 net:net1851 net:net1859 net:net1860 net:tdi_buffered3786
        comment: capacity:6 usage:7 congestion:1
        bbox = (99.1800, 0.5700) - (99.7500, 1.1400) on Layer -

The seven nets run from the south pins, which stood in the gap at x = 102
um, west to the TAP, which the placement puts in C2's channel. They cross
O0 on M6, the one free horizontal layer over a memory, along the die's edge.
The pins moved into C2's channel beside the TAP, and compact2's global route
had no overflow (tightest area 91% of what detailed routing can fill).

The map below is compact1's first global route, drawn by
``scripts/congestion_map.py`` from its guides (``flow/congestion_map.tcl``
repeats the stage's first global route and gives the same demand). Each
gcell takes the share of the derated tracks that its busiest layer uses.
White is idle, yellow 60% and red full. The map counts each net's wires
along a layer once per gcell and ignores the pins' local boxes, and it
counts the gcells at a memory's edge at full capacity, so it reads higher
than the router's own totals (M3 38.8% against 31.5%) and is a picture of
where demand lies, not a second measure of overflow. The red row along O0's
south edge is the crossing above, and the busiest logic is the crossbar's
spine north of the gap and around O1's north-west corner.

.. image:: compact1_congestion.png
   :width: 500
   :alt: compact1, first global route, share of the derated tracks per gcell on its busiest layer

compact3's first global route, by the same map, has its busiest gcells at the
crossbar north of O1's corner (109% of what detailed routing can fill at
123.1, 49.0 um) and no overflow:

.. image:: compact3_congestion.png
   :width: 500
   :alt: compact3, first global route, share of the derated tracks per gcell on its busiest layer

Drop
----

The flow's drop analysis of each first placement (``make ir``: the layout's
cell power at a uniform activity of 0.2 and the memories' loads of the
specification) and the same analysis with sign-off's sheet resistances and
feed points (``FLOW_DROP_MODEL=signoff``), against sign-off's drop check on
the routed layout:

=========================== ============== ============== ==============
Layout                      make ir        sign-off's     sign-off
                                           resistances    (routed)
                            VDD / VSS      VDD / VSS      VDD / VSS
=========================== ============== ============== ==============
rev3a                       1.27% / 0.72%  1.29% / 0.84%  1.20% / 1.57%
compact1, VSS south-west    1.65% / 0.91%
compact2, VSS south-west    1.72% / 0.88%  1.80% / 0.98%  1.47% / 1.32%
compact2, VDD south-west    1.88% / 0.71%  1.95% / 0.79%  1.66% / 1.23%
compact3 and compact4       0.83% / 0.57%                 1.51% / 1.25%
=========================== ============== ============== ==============

Both analyses of the placement find VDD's worst point in the pin channel of
P0 and P1 at the north edge, where the repair's buffers of the first
placement stand, and they read VSS low against sign-off, which counts the
routed layout's tree and hold buffers. Sign-off on both routed choices kept
VSS on the south-west bump (the worse rail 1.47% against 1.66%). The grid
itself is release 1.0's and did not change.

Power
-----

compact2 met timing with the release's placement density of 0.62 and failed
the own power check at every load, against revision 3's results (``make
compact-own``, at TT, unrounded):

::

    power ratio: FAIL: full 31.6932 mW against 31.2516 mW of build/own/rev3/power/workload.power
    power ratio: FAIL: idle 1.9127 mW against 1.8811 mW of build/own/rev3/power/idle.power
    power ratio: FAIL: partial 14.2055 mW against 14.0220 mW of build/own/rev3/power/partial.power

The breakdown by unit and branch put the whole excess in the clock tree,
0.466 mW of the 0.441 mW at full load, and the always-on tree alone 0.024 mW
at every load. The CMAC cells' operand and accumulate gates rose most (0.115
and 0.098 mW). At 0.62 the placement spreads every unit to that density over
all the room that the narrow core leaves, so the registers behind each gate
stood farther apart and the trees below the gates grew (590 tree buffers
against revision 3's 538).

The lever was the placement density, judged after the tree on the clock
group of a power report at TT with a uniform activity of 0.2 (a comparison
between layouts, not a figure of the check), and at global route:

========== ============== ============ ============= ========= ==========
Placement  Clock group    Tree buffers Global route  Setup SS  Hold FF
density    after the tree              overflow      (ps), GRT (ps), GRT
========== ============== ============ ============= ========= ==========
rev3a      6.25 mW        538          0             +16.7     +6.8
0.62       6.81 mW        590          0             +16.6     +7.9
0.70       6.67 mW        554
0.74       6.08 mW        459          0             +27.2     +8.7
0.78       6.31 mW        578          1 (M6, C1)    +27.0     +8.6
0.86       6.45 mW        568
========== ============== ============ ============= ========= ==========

0.74 gave the smallest tree and no overflow, and its wires are the shortest
(431,158 um at global route, against 454,686 um at 0.62 and rev3a's 445,359
um). compact3 is that placement routed. The figure does not fall steadily
with the density, because the tree builder's clusters follow the placement's
details, so the choice rests on compact3's own measured power below and not
on a trend.

The breakdown at placement and after the tree (``make stage-breakdown`` with
``BREAKDOWN_STAGE`` 3_spares and 4_cts, the stage's netlist with the
placement's wire estimate and the bench's activity) read compact3 below
rev3a at every load before routing. At placement no tree stands, so the
clock's share is that of the ideal root nets, equal in both:

========================= ====== ======= ======
Stage (mW)                Full   Partial Idle
========================= ====== ======= ======
placement, rev3a          27.896 12.232  1.293
placement, compact3       27.685 12.169  1.293
after the tree, rev3a     30.040 13.454  1.712
after the tree, compact3  29.791 13.274  1.662
========================= ====== ======= ======

Routing took 0.17 mW of that margin at full load, most of it in the
crossbar's wires. ``make compact-breakdown`` on compact4's final netlist
against rev3a's table, in mW:

================================= ====== ====== ====== ====== ====== ======
Unit or branch                    Full          Partial       Idle
--------------------------------- ------------- ------------- -------------
(mW)                              rev3a  comp4  rev3a  comp4  rev3a  comp4
================================= ====== ====== ====== ====== ====== ======
in_stage                          0.463  0.472  0.462  0.464  0.305  0.314
pfb                               4.066  4.116  2.196  2.220  0.176  0.176
fft32                             5.513  5.436  2.936  2.895  0.033  0.029
rotator                           3.914  3.877  2.015  1.996  0.028  0.028
corner_turn                       1.855  1.811  0.762  0.746  0.199  0.199
crossbar                          1.090  1.255  0.346  0.368  0.003  0.004
cmac cells                        8.309  8.263  1.902  1.892  0.024  0.025
dump_packer                       0.400  0.386  0.205  0.198  0.001  0.001
ring_node                         0.149  0.147  0.138  0.133  0.125  0.126
memory wrappers                   0.372  0.400  0.231  0.255  0.091  0.091
other units and buffers           0.063  0.048  0.049  0.039  0.029  0.029
clock tree, always-on             0.826  0.773  0.826  0.773  0.826  0.773
clock tree, filter                0.623  0.596  0.316  0.302  0.001  0.001
clock tree, transform             0.788  0.791  0.425  0.427  0.001  0.001
clock tree, rotator               0.518  0.518  0.263  0.263  0.001  0.001
clock tree, transpose             0.225  0.210  0.113  0.105  0.001  0.001
clock tree, back and CMAC gates   1.675  1.658  0.681  0.653  0.001  0.001
clock tree, unit, ring and test   0.403  0.416  0.156  0.160  0.037  0.038
total                             31.252 31.169 14.022 13.890 1.881  1.835
share of full load                              44.87% 44.56% 6.02%  5.89%
================================= ====== ====== ====== ====== ====== ======

The crossbar draws 0.165 mW more at full load than in rev3a, because its
spine now spans the band between the operand buffers and C3 and W rather
than a block beside them, and the always-on tree 0.053 mW less, which
lowers every load. The full-load margin is 0.083 mW. compact3 read 31.1764,
13.8920 and 1.8371 mW, so compact4's slew margin and port buffer moved
nothing that counts.

Own checks on compact4 (``make compact-own``):

::

    power ratio: ok: idle 1.84 mW, 5.9% of full load against 15%, 4000 cycles from 110.699 us
    power ratio: ok: partial 13.89 mW, 44.6% of full load against 50%, 16384 cycles from 83.417 us
    power ratio: ok: full 31.1695 mW against 31.2516 mW of build/own/rev3/power/workload.power
    power ratio: ok: idle 1.8354 mW against 1.8811 mW of build/own/rev3/power/idle.power
    power ratio: ok: partial 13.8897 mW against 14.0220 mW of build/own/rev3/power/partial.power
    power ratio: partial share 44.561% against the reference's 44.868%, reported only
    slvt share: ok: 5.3% of 53327 cells (50482 L, 2845 SL), limit 35%
    utilization: ok: 69.17% (7058 um2 of cells, 135 of taps and 13645.8 of macros in a core of 168.048 x 179.280 um), target 69.2% within 0.5%
    utilization: ok: 72.06% (7929 um2 of cells, 135 of taps and 13645.8 of macros in a core of 168.048 x 179.280 um), +2.89% over the first placement's 69.17%
    pin heights: PASS: 29 west and 74 east pins on the edge, layer and height of build/flow/6_final.def

Every figure rests on the memories' typical-only views and is an estimate.

Sign-off
--------

so_compact3rec, compact3's whole sign-off with ``--record``, failed on four
checks:

::

    FAIL  parasitics   0 of 3 items passed, 260 s
            fail SS: 2 of 57589 loaded nets have no or partial parasitics (unrouted or open?): net7487, ring_in_data_5__buffered3542
    FAIL  electrical   21 of 25 items passed, 262 s
            fail slew/func/SS: 11 pins over; worst rebuffer383/A 0.3291 ns (at most 0.32), rebuffer371/A 0.3291 ns (at most 0.32)
    ERROR power        0 of 1 items passed, 953 s
            error run: the parasitics do not fit the layout (instance ring_in_data\[5\]_port3892:A not found)
    ERROR mutants      0 of 1 items passed, 1087 s
            error run: the bench does not build: %Error: tests/bench/tb_front_probe.sv:23:29: Can't find definition of 'u_clock_ctrl' in dotted scope/variable: 'bench.dut.u_clock_ctrl'

The compact placement gave ``ring_in_data[5]`` a port buffer, the first in
any layout on a bus bit, and the tree stage named it after the port with its
brackets. The extraction read them as an index, so the buffer's two nets had
no parasitics, and the power and drop checks stopped on the name. The slew
misses are on the scan enable's repair tree below ``rebuffer366``, which met
the limit on the global route's estimate. compact4 names port buffers with
underscores for brackets and keeps 10% of each slew limit at global route,
and so_compact4a passed the parasitics, electrical and timing checks on it.

The mutants check builds every extra bench against its flattened, mutated
netlist, where the front gate probe's references to ``u_clock_ctrl``'s
branch clocks and the units' valid inputs do not exist. The probe joined
revision 3's configuration after its recorded run, so no run outside a
release had met this before. At a release only the design's own bench
counts for mutants, and the probe's verdict comes from
``tests/bench/run_front_probe.sh``.

so_compact4rec is compact4's whole sign-off with ``--record`` at 3831186,
which wrote the configuration's rows of runs/signoff.csv:

::

    PASS  frozen       2 of 2 items passed, 122 s
    PASS  electrical   25 of 25 items passed, 286 s
    PASS  slack        84 of 84 items passed, 288 s
    PASS  clocks       35 of 35 items passed, 912 s
    PASS  drc          3 of 3 items passed, 974 s
    ERROR mutants      0 of 1 items passed, 990 s
    PASS  power        5 of 5 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_dumps_per_kcycle=1062.5 synth_cells=44419 die_area_um2=30128 core_area_um2=30128 cell_area_um2=7928.8
      wire_length_um=3.2734e+05 power_mw=79.458 period_ns=0.941 setup_slack_ns=0.044084 hold_slack_ns=0.007552
    SIGNOFF FAIL dassie_corr_compact (not signed off): 29 passed; failed: mutants; not applicable: antenna, levels, faults, record

Among its items: ports and pin order unchanged against release 1.0's final
DEF, the goals (throughput, the compact outline's area of 30,127.6 um2 and
power_mw at 79.458 of at most 79.8 mW), the drop at 1.51% on VDD and 1.25%
on VSS, the port registers within 14.2 ps of 47.1 ps of the mean arrival,
clock skew 29.5 ps, the design's 12 bench runs, gatesim 24 of 24, coverage
of 99.4% of lines and 96.9% of branches, and the rtl check with 85 of
29,135 points on random cycles. The mutants ERROR is the probe's build
above, and the configuration's SIGNOFF PASS comes from release 1.5's run
with the release bars.
