Revisions 4 and 5, rev4a to grade2
==================================

Revisions 4 and 5 repair three faults of the RTL that release 1.0 and
revisions 1 to 3 share (the dassie-corr specification, section Revisions 4
and 5): the filter's window order, a transfer performed after a short core
reset although the ring reported it refused, and the FLAGS read crossing as
16 separate synchronizer bits. Revision 4 is revision 3 with the repair and
revision 5 is revision 1 with it. Each was laid out anew by the flow of the
layout that it replaces: rev4b in release 1.0's outline, compact5 in the
compact outline and grade2 at 833 ps.

Runs
----

=========== =================================================================
Run         What changed and what it showed
=========== =================================================================
rev3lay     revision 3's RTL laid out now by ``make rev3``'s flow, the
            reference of the power comparison; its own power check reads
            rev3a's figures to the last digit shown (31.25, 14.02 and
            1.88 mW)
rev4a       revision 4 in release 1.0's outline at the release's placement
            density of 0.62; sign-off (so_rev4arec) passed every check but the
            power goal (80.191 mW against 79.8) and the corner bench's cases,
            still made by the release's filter
rev4b       rev4a at a density of 0.70; replaced by rev4e (runs/rev4e.rst)
compact5    revision 4 in the compact outline, compact4's settings
grade2      revision 5 at 833 ps in release 1.0's outline, grade1's settings
=========== =================================================================

Tests of the repair
-------------------

Each fault has a test that fails on the unrepaired revisions and passes on
revisions 4 and 5.

=============== ========================================= ==================================
Fault           Test                                      Before and after
=============== ========================================= ==================================
window order    the leakage run of the top-level bench    revisions 1 and 3: the tone at
                (``+test=ring,leakage``): tones at 17.30, 17.30 channels peaks in channel 18;
                16.20 and 24.75 channels with every       revisions 4 and 5 pass
                weight 1.5, one frame each; the power by
                channel of the auto products must peak in
                the tone's channel, be zero three or more
                channels away and lie within the bounds
                that ``tests/bench/gen_leakage_cases.py``
                derives in floating point from the
                polyphase definition, without the model
refused         the corner bench's short_reset run: FLAGS revisions 1 and 3 perform the 32
transfer        writes and weight writes whose last byte  transfers that the node accepts
                is sampled 0.3 to 0.9 ns into a core      and then reports refused, at
                reset of one to four core cycles, at both 941 and 833 ps; revisions 4 and
                periods                                   5 perform none
FLAGS crossing  sign-off's crossing check without the     see below
                synchronizer entry for ``cfg_flags``
=============== ========================================= ==================================

The reference model's filter and every bench case made from it follow the
window in time order, and so do the corner bench's cases, now written from
revision 4's model (``tests/bench/gen_corner_cases.py``). The released FLAGS
expectations of the bench hold, because the copy survives a ring reset as
the core's flags do.

FLAGS crossing
--------------

Every configuration had listed ``u_ring.cfg_flags`` as a synchronizer, with a
reason that held only for reads after the acknowledge. The repaired
configurations drop that entry. Sign-off's crossing check with the entry
removed, run on revision 3's layout (rev3lay, so_rev3cross), fails in the
two modes that it searches:

::

    FAIL  crossings    14 of 17 items passed, 96 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: u_ring.cfg_flags[9] (core_clk)
                 to u_ring.u_flags_sync.stage1[9] (ring_clk). Mend the design, or list them
            fail unlisted/mbist: 16 crossings with no [[crossing]] entry: u_ring.cfg_flags[9] (core_clk)
                 to u_ring.u_flags_sync.stage1[9] (ring_clk). Mend the design, or list them

The third failure of that run is the entry for ``return_flags``, which
revision 3 lacks. On revision 4 the same configuration passes the check
(17 of 17 in so_rev4arec): ``return_flags`` crosses to ``flags_copy`` under
the qualified entry of the other return registers.

Power at full load
------------------

rev4a passed sign-off's timing, drop and physical checks at once, but drew
0.72 mW more cell power at full load than revision 3's layout (own check at
TT, unrounded), and sign-off's power read 80.191 mW against the goal of
79.8 mW. The repair itself changes nearly nothing there: the registers'
toggles over the workload run (``workload.saif``) equal revision 3's within
0.2% in every unit. The increase lay in the layout, half of it in the clock
trees, which took 30 more buffers:

================ =================== =================== ===================
Group, mW        rev3lay             rev4a (0.62)        rev4b (0.70)
                 full, partial, idle full, partial, idle full, partial, idle
================ =================== =================== ===================
clock            5.058 2.781 0.867   5.418 2.940 0.898   4.890 2.662 0.798
sequential       14.979 6.868 0.877  15.034 6.915 0.874  14.837 6.805 0.873
combinational    11.214 4.374 0.137  11.518 4.465 0.148  11.436 4.418 0.145
total            31.252 14.022 1.881 31.970 14.320 1.920 31.163 13.884 1.816
================ =================== =================== ===================

The compact layout had shown that a denser placement packs each gated group
closer and shortens its tree (runs/compact.rst). At 0.70 the tree of every
gated branch draws less than revision 3's, and rev4b meets revision 3's
targets with 0.31 mW to spare at full load and 0.11 mW at idle. The CMAC
array draws 0.24 mW more than revision 3's in both rev4 layouts.

Layouts and sign-off
--------------------

``make rev4``, ``make compact`` and ``make grade`` each rebuild their layout
byte for byte (rev4b's final DEF and netlist were built twice with equal
sums). Sign-off of each configuration with ``--record``:

======================== ================= ================= =================
Figure                   rev4b             compact5          grade2
                         (so_rev4bfin)     (so_compact5fin)  (so_grade2fin)
======================== ================= ================= =================
setup at SS              +32.8 ps          +27.9 ps          +20.1 ps at 833 ps
hold at FF               +5.2 ps           +5.3 ps           +5.2 ps
port registers, core_clk 30.8 ps (capture) 8.8 ps            14.0 ps
drop VDD, VSS            1.03%, 1.59%      1.57%, 1.39%      1.37%, 1.75%
power_mw                 79.463            79.477            90.894
crossings                17 of 17          17 of 17          17 of 17
======================== ================= ================= =================

Own checks at TT on the final netlists, unrounded, against revision 3's
layout in the same outline (estimates):

=========== ========= ========= ========= ===================================
Load        rev3lay   rev4b     compact5  Target
=========== ========= ========= ========= ===================================
full        31.2516   31.1627   31.0645   rev4b: at most 31.4729 (revision 2)
partial     14.0220   13.8843   14.0523   rev4b: at most 45.0% (44.55%)
idle        1.8811    1.8162    1.8862    rev4b: at most 1.9299 (revision 2)
=========== ========= ========= ========= ===================================

compact5's targets are rev4b's figures at every load. It meets full load and
misses idle by 0.070 mW and partial load by 0.168 mW, which tb/pending lists.
Against rev4b its clock trees draw 0.42 mW more at full load, every gated
branch and the always-on tree among them (0.062 mW more there, which is all
of the idle miss), and its CMAC array 0.71 mW less, since the array stands
in a narrower band with shorter operand wires. compact4 had met revision 3's
figures with an always-on tree 0.053 mW lighter than rev3a's, so the same
outline and settings give trees that differ by more than the margin between
the two layouts. The grade's own checks read 36.99, 17.46 and 2.28 mW at
1.2 GHz (47.2% and 6.2%).

CI
--

``.ci/run`` in a clean clone of 0f516df with an empty build folder and an
empty HOME (ci20) passed in 37.7 minutes. It ran beside the sign-off runs
of compact5 and grade2, which took 12 cores, so the time is longer than CI
alone would take. ci21, the same on b45b0c1 with the machine to itself,
passed in 29.4 minutes, over the aim of 20. The two bench runs with
coverage and mutants, on revisions 4 and 5, and the front gate probe's 15
planted errors, each built and run in turn, are the longest steps.
