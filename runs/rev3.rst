Revision 3, rev3a
=================

Revision 3 is grade 1062's next full mask set: revision 2's function with
four front gates in place of one, 60 input registers off the always-on
branch and IDCODE 0x3DA55001, synthesized at 941 ps and laid out anew in
release 1.0's outline with spare cells placed by the flow (the dassie-corr
specification, section Revision 3). rev3a is ``make rev3`` at 1e8d14b with
8 layout threads, followed by ``make rev3-views`` and the own checks. It met
every power target of the revision at the first attempt, and the partial
share is 44.87% against 45.0%, which leaves 0.13 points. The aim of 44.0%
was not reached.

Power by unit and branch
------------------------

``make power-breakdown`` on revision 2's final netlist (rev2, release13's
build) and on rev3a's, with the own power check's activity, at TT. Every
figure rests on the memories' typical-only views and is an estimate.

================================= ======= ======= ======= ======= ====== ======
Unit or branch                    Full            Partial         Idle
--------------------------------- --------------- --------------- -------------
(mW)                              rev2    rev3a   rev2    rev3a   rev2   rev3a
================================= ======= ======= ======= ======= ====== ======
in_stage                          0.515   0.463   0.513   0.462   0.310  0.305
pfb                               4.178   4.066   2.395   2.196   0.188  0.176
fft32                             5.593   5.513   3.149   2.936   0.034  0.033
rotator                           4.106   3.914   2.321   2.015   0.091  0.028
corner_turn                       1.843   1.855   0.791   0.762   0.222  0.199
crossbar                          1.073   1.090   0.340   0.346   0.003  0.003
cmac cells                        8.313   8.309   1.903   1.902   0.024  0.024
dump_packer                       0.390   0.400   0.201   0.205   0.001  0.001
ring_node                         0.156   0.149   0.139   0.138   0.121  0.125
memory wrappers                   0.334   0.372   0.195   0.231   0.089  0.091
other units and buffers           0.043   0.063   0.035   0.049   0.025  0.029
clock tree, always-on             0.780   0.826   0.780   0.826   0.780  0.826
clock tree, front                 2.068           1.164           0.001
clock tree, filter                        0.623           0.316          0.001
clock tree, transform                     0.788           0.425          0.001
clock tree, rotator                       0.518           0.263          0.001
clock tree, transpose                     0.225           0.113          0.001
clock tree, back and CMAC gates   1.688   1.675   0.673   0.681   0.001  0.001
clock tree, unit, ring and test   0.393   0.403   0.152   0.156   0.036  0.037
total                             31.473  31.252  14.752  14.022  1.930  1.881
share of full load                                46.87%  44.87%  6.13%  6.02%
================================= ======= ======= ======= ======= ====== ======

The four front trees together draw 2.154 mW at full load against the front
tree's 2.068, since each gate starts a trunk of its own from the root
cluster. The always-on tree rose by 0.046 mW with the new placement. The
rotator's idle power fell from 0.091 to 0.028 mW with its input registers
off the always-on branch.

Estimates and measured savings
------------------------------

The estimate of each change priced a removed cycle at 84% to 95% of a live
one, from revision 2's breakdown (the design review, section Review of
revision 3, finding 1). The measured savings are the differences of the
table above at partial load, so they include what the new layout moved.

=============================================== ========= =========
Change, partial load                            Estimate  rev3a
                                                (mW)      (mW)
=============================================== ========= =========
filter gate, edges R0+1 to R1+8                 0.19      0.20
transform gate, edges R0+8 to R1+48             0.12      0.21
rotator gate and its input registers            0.24      0.31
transpose gate and the corner turn's path state 0.03      0.03
front trees                                     0.10      0.05
all changes                                     0.68      0.79
rest of the layout (in_stage, memories, trees)            -0.06
total                                                     0.73
=============================================== ========= =========

At full load revision 3 draws 0.221 mW less than revision 2 and at idle
0.049 mW less, so no recovery of power by the router was needed and the
flow's settings are release 1.0's.

The aim of 44.0% needs about 0.27 mW more at partial load. The filter,
transform and rotator now run 519, 552 and 520 of every 1,024 cycles at
partial load, against 512 live cycles, and the extra cycles carry each
pipeline's own latency, so the gates leave little more to take. The rest of the partial figure runs at every load (the input
stage, which must take the flagged paths' samples, the always-on tree and
the ring node, 1.43 mW together) or scales with the live products (the
CMAC cells, the crossbar and the corner turn).

Layout
------

==================== ========= ========= ========== ======== ==========
Stage                Setup SS  Hold FF   Overflow   Markers  Utilization
                     (ps)      (ps)      (gcells)
==================== ========= ========= ========== ======== ==========
floorplan                                                    54.10%
placement            +27.9                                   55%
spares (681 cells)                                           
clock tree, func     +16.7     +5.0                          56%
global route, func   +16.7     +6.8      0, 0
route                                               0
final, func          +18.3     +6.1                 0        56%
final, shift         +471.4    +6.1
==================== ========= ========= ========== ======== ==========

The worst setup path at SS is inside the transform's second twiddle
multiply (``u_fft.rotated_im[7]`` to ``u_fft.twiddle2_im[16]``, +18.3 ps),
and the worst hold path at FF runs from the filter's marker pipeline into
the transform's tag queue (``u_pfb.sop_delay[4]`` to ``u_fft.tags[1][11]``,
+6.1 ps), one of the paths between two of the new branches. Setup is
thinner than revision 2's +63.7 ps because the layout is new, not because
of the gates: the four new enables meet setup at SS with 543 to 589 ps
and hold at FF with 133 to 155 ps, where the back gate's has 540 and 157 ps
(a timing session on the final layout, reading the slack at each gate's
enable pin).

The chains hold 9,058 flops in 8 chains of 1,132 or 1,133, and the 61 spare
flops are outside them.

Spare reach
-----------

``scripts/spare_reach.py`` on ``3_spares.def``, 9,154 registers:

=========================== ===== ===============
Type                        Count Worst distance
=========================== ===== ===============
group (any)                 61    16.8 um
INVx1, NAND2x1, NOR2x1      61    16.4 to 16.7 um
SDFHx1, tie cells           61    16.6 to 16.9 um
the nine wide types         35    23.5 to 24.6 um
=========================== ===== ===============

The checkerboard alone put 30 groups of the wide mix and left a register
34.8 um from the nearest AO22x1, along the memory rows where points are
moved or dropped. Five more groups took the wide mix until every type lay
within 25 um. The 681 spares are 1.44% of the 47,131 placed logic cells,
above the 1 to 1.2% that was asked, because of those five groups and the
wide mix in half of all groups.

.. image:: rev3.png
   :width: 600
   :alt: rev3a, standard cells by unit, the memories, the pin sides and the 61 spare groups framed

Sign-off
--------

so_rev3a is the whole sign-off of rev3a at ee633af. It passed every check
but the record, which had no row for the new configuration yet:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dassie_corr_rev3: run once with --record, and commit it
    SIGNOFF FAIL dassie_corr_rev3 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

so_rev3rec ran it again with ``--record`` at dfacb90 and wrote the rows:

::

    figures: bench_dumps_per_kcycle=1062.5 synth_cells=44419 die_area_um2=38570 core_area_um2=38570 cell_area_um2=7919.6
      wire_length_um=3.3943e+05 power_mw=79.621 period_ns=0.941 setup_slack_ns=0.02747 hold_slack_ns=0.006412
      timed_endpoints=80062 exceptions=26 excepted_endpoints=2342 max_delays_ns=40.941
    SIGNOFF PASS dassie_corr_rev3: 30 passed; not applicable: antenna, levels, faults, record

Among its items: the frozen check against release 1.0's final DEF (ports,
pins, pin order and outline unchanged), the power_mw goal (79.621 of at
most 79.8 mW), the drop at 1.57% on VSS and 1.20% on VDD, the port
registers within 11.7 ps of 47.1 ps of the mean arrival, the design's 12
bench runs, coverage of 99.4% of lines and 96.9% of branches, and mutants 29
of 30 and 20 of 20 (93.3% and 95.0% by the design's own bench alone, which
binds at a release). Sign-off counts its extra benches (the back-branch
bench, the corner bench at revision 3 and the front gate probe) toward
coverage and mutants only, outside a release, so the probe's own verdict
comes from ``tests/bench/run_front_probe.sh`` in ``make bench-checks``. Its draw took one line that revision 3 changes,
``rotator_request`` stuck at 0 in the rotator's enable, and caught it.

Own checks
----------

Every own check passed on rev3a (``make rev3-own``'s list, run on the built
layout):

::

    power ratio: ok: idle 1.88 mW, 6.0% of full load against 15%
    power ratio: ok: partial 14.02 mW, 44.9% of full load against 45%
    power ratio: aim 44% not reached: partial 44.868%
    power ratio: ok: full 31.2516 mW against 31.4729 mW of build/own/rev2/power/workload.power
    power ratio: ok: idle 1.8811 mW against 1.9299 mW of build/own/rev2/power/idle.power
    slvt share: ok: 5.3% of 53174 cells (50332 L, 2842 SL), limit 35%
    reset: 451 control flops, out_valid, ring_out_frame and tdo known throughout
    utilization: ok: 56.33% (7920 um2 of cells, 162 of taps and 13645.8 of macros in a core of 215.136 x 179.280 um)
    scan: 9058 flops shifted through SCAN and each CHAIN, 75 captures checked
    bump rails: ok: VDD M8 36 shapes, M9 59 shapes, V7 1440 vias, V8 1420 vias equal

The power target check was then seen failing against the run's own partial
result taken as the reference of full load, and the other own checks on
their usual planted faults.

Ports and gates
---------------

``tests/bench/compare_ports.py`` ran every one of the 12 bench runs of the
design on revision 2's RTL and on a copy of revision 3's whose IDCODE is set
back to revision 2's value (tests/bench/README.rst), and found every port
trace equal; with a front drain
of 40 in a copy of revision 2 it found 8 of the 12 runs differing. The front
gate probe (``tests/bench/tb_front_probe.sv``) counted no wasted and no
missing edge on any of the four branches in workload, idle, partial, resets,
align, flags and clipped, and failed in idle on each of the 15 planted
errors of ``tests/bench/front_errors.txt``. The closed-branch assertions of
``dassie_corr`` held in all 17 runs of the bench, and fired in partial on a
transform drain one short.

Release 1.4
-----------

release14 rebuilt rev3a byte for byte from a clean checkout of 0fe256e and
signed off revision 3 with the release bars beside the other five
configurations: 31 passed, record 16 of 16, mutants 28 of 30 and 19 of 20 by
the design's own bench (the survivors are mutant 2 and the back-branch
request's 19 and 99, as in the other configurations). Its own checks and the
bench checks passed: the 16 hand mutants of that commit caught, the port
traces equal in all 12 runs and the probe's 15 planted errors caught.

Reset term of the enables
-------------------------

The hand mutants of 0fe256e left out an enable without its ``|| core_rst``
term. Run afterwards, the filter's, the transform's and the transpose
stage's survived every run, the probe and the port compare, and the
rotator's failed clipped only (``CLIPPED after the second core reset: got
200, expected 0``). In those three units every register that a reset clears
is either empty when the branch is closed or cleared by the first edge of
the reset while the branch is still open, so no port shows the missing term.
The enable must still be forced open in reset, which is the plan's rule, so
the probe now requires every gate to pass the edge that ends the cycle after
a cycle in reset. With that check all four mutants fail every run (mutants
17 to 20 of rev3_mutants.txt, 4 caught), and the probe passes its seven runs
on revision 3 with 436 forced edges on each gate in clipped.

Not checked
-----------

The breakdown assigns cells without a unit's name to the unit that takes
most of their outputs, so neighbouring rows can trade a few hundredths of a
milliwatt. The estimates of the changes were made from revision 2's layout,
and the measured savings include what the new placement moved. Every power,
drop and memory timing figure rests on typical-only memory views.
