Revisions 4 and 5 amended, rev4c to grade3
==========================================

Revisions 4 and 5 were amended before any release run. Their ring node's
FLAGS copy now loads at every acknowledge that the node sees outside a core
reset, not only at one that completes a pending transfer (the dassie-corr
specification, section Flags read). Each layout that the chip takes was laid
out again: revision 4 in release 1.0's outline and in the compact outline,
and revision 5 at 833 ps. The clock trees and the leakage of revision 4's two
layouts moved as well, for the power targets.

Runs
----

=========== =================================================================
Run         What changed and what it showed
=========== =================================================================
rev4c       the amended revision 4 with rev4b's settings; full load 31.6929
            mW, over revision 2's 31.4729, with 522 tree buffers against
            rev4b's 463
rev4d       rev4c with the trees aiming at 45 ps at the registers; every own
            target met (31.3675, 13.9454 and 1.8146 mW)
compact6    the amended revision 4 in the compact outline with the same aim;
            full and partial load under rev4d's, idle 1.8157 mW against
            rev4d's 1.8146
rev4e       rev4d with SLVT cells that keep 40 ps of setup slack returned to
            LVT at global route; the layout that ships
compact7    compact6 with the same recovery; every load under rev4e's
grade3      the amended revision 5 with grade2's settings
=========== =================================================================

``make rev4`` and ``make compact`` rebuilt rev4e and compact7 from their
clock tree stage with equal DEF and netlist sums.

FLAGS after a ring reset
------------------------

A FLAGS write that the core had performed, and whose acknowledge a ring
reset cut off, never reached the copy: the reset cleared ``pending`` and the
node's reload absorbed the acknowledge toggle, so FLAGS read the word before
the write until the next completed transfer. The copy now keeps its own
record of the toggle (``flags_ack_seen``), which only the core reset reloads,
and loads ``return_flags`` whenever the toggle has changed and held for two
more ring cycles.

The corner bench's cut_flags run writes FLAGS to 0x7aad, then sends a FLAGS
write of 0x5ec3 and cuts it off with a ring reset 0.25 to 66.25 ns after the
edge that samples its last byte, in steps of 2 ns, with the core clock at
four phases and the reset one to three ring cycles long: 408 cases at each
period. FLAGS read straight after the reset must equal FLAGS read after a
completed weight read, and five of the cases check the flags that the next
frame applies:

::

    BENCH FAIL: FLAGS straight after a FLAGS write 5ec3 cut by a 1-cycle ring reset 18250 ps
    after its last byte, core edges 117 ps after it: got 7aad, expected 5ec3

=============================== ============= ============= =================
Revision                        941 ps        833 ps        Frames
=============================== ============= ============= =================
4 and 5 before the amendment    222 of 408    225 of 408    pass (new word)
                                cases fail    cases fail
4 and 5 amended, and 3          pass: 114 old pass: 111 old 2 old, 3 new
                                and 294 new   and 297 new
                                words         words
=============================== ============= ============= =================

The failing cases are every case in which the core took the write, with the
reset 18.25 to 54.25 ns after the last byte. The frames passed on the
unamended revisions too, because the core itself held the new word.

Power of revision 4's layouts
-----------------------------

rev4c, laid out with rev4b's settings, drew 0.53 mW more at full load than
rev4b and missed revision 2's figure. The cells' toggles are those of
rev4b, and the breakdown put 0.41 mW of the rise in the clock trees, every
branch among them, with 59 more tree buffers. The trees aimed at 32.6 ps at
the registers, the libraries' pace, and the buffer count at that aim had
ranged from 463 to 553 over layouts of the same RTL (rev4b, rev4c,
compact5). At 45 ps the builder needs fewer and smaller buffers, and
sign-off's limit of 60 ps at TT stays far off. A tree-only trial on
compact5's placement read 0.48 mW less for the clock group at full load by
the placement estimate. rev4d met revision 4's targets with this aim alone.

compact6, with the same aim, drew less than rev4d at full and partial load
but 1.1 uW more at idle. Its clock trees drew less at every load (0.803
against 0.807 mW at idle). The excess lay in the SLVT cells, which drew
0.0688 mW at idle in compact6 against 0.0464 mW in rev4d, mostly as leakage
and in the memories' test result registers and the return register, which
the compact layout's repairs had swapped to SLVT. At global route the flow
now returns every SLVT cell whose outputs keep 40 ps of setup slack to the
LVT cell of the same size, and returns to SLVT any cell that then falls under
10 ps (6 of 1,401 in compact7, none of 1,090 in rev4e). Both layouts take the
same step, because the compact layout's bound is revision 4's own layout.

Own checks at TT on the final netlists, unrounded (estimates):

========= ========= ========= ========= ========= ========= ========= =========
Load      rev4b     rev4c     rev4d     rev4e     compact5  compact6  compact7
========= ========= ========= ========= ========= ========= ========= =========
full      31.1627   31.6929   31.3675   31.2657   31.0645   31.1647   31.0597
partial   13.8843   14.1478   13.9454   13.8893   14.0523   13.8642   13.8007
idle      1.8162    1.9046    1.8146    1.8001    1.8862    1.8157    1.7937
tree      463       522       490       490       553       447       447
buffers
========= ========= ========= ========= ========= ========= ========= =========

rev4e meets revision 4's targets: 31.2657 mW against revision 2's 31.4729,
1.8001 mW against 1.9299, and a partial share of 44.42% against 45.0%, the
aim of 44.0% not reached. compact7 stays under rev4e at every load, by 0.206,
0.089 and 0.0064 mW. In both layouts the recovery lowered the idle
combinational power from 0.135 and 0.138 mW to 0.124 mW.

Sign-off
--------

The first whole sign-off of rev4e failed one check. The configurations list
the last flop of each scan chain as a crossing into ``tdo``, and the new
layouts had stitched other flops last:

::

    FAIL  crossings    13 of 17 items passed, 473 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry:
                 u_cmac[12].u_cell.product_ri[2] (core_clk) to tdo (tck), ...

``scripts/chain_tails.py`` wrote the eight new ends into each configuration,
and the whole sign-off of each layout with ``--record`` then passed
(so_rev4efin, so_compact7fin, so_grade3fin):

======================== ================= ================= =================
Figure                   rev4e             compact7          grade3
======================== ================= ================= =================
setup at SS              +30.5 ps          +26.3 ps          +38.2 ps at 833 ps
hold at FF               +6.8 ps           +7.8 ps           +6.9 ps
port registers, core_clk 26.4 ps           16.0 ps           20.3 ps
clock slew at TT         31.7 ps           33.3 ps           24.6 ps
drop VDD, VSS            1.17%, 1.57%      1.39%, 1.30%      1.21%, 1.80%
power_mw                 79.501            79.329            90.967
crossings                17 of 17          17 of 17          17 of 17
coverage, lines and      99.4%, 96.9%      99.4%, 96.9%      99.4%, 96.7%
branches
mutants                  29 of 30, 20 of   29 of 30, 20 of   29 of 30, 20 of
                         20                20                20
======================== ================= ================= =================

Against rev4b and compact5 the clock slew at TT rose from 29.2 and 24.5 ps,
and setup at SS fell by 2.3 and 1.6 ps. grade3 kept grade2's settings, and
its setup rose from +20.1 to +38.2 ps.

CI
--

``.ci/run`` in a clean clone of 392243d with an empty build folder and an
empty HOME (ci22) passed in 29.6 minutes with the machine to itself, against
ci21's 29.4 minutes before the cut_flags run joined the corner bench.

What was not run
----------------

No release run (``make signoff`` with the release bars in a clean checkout)
was made of these layouts. Revision 4 at 833 ps ran cut_flags only in a
direct build of the corner bench, not through sign-off. A ring reset shorter
than one ring cycle can still make the core perform a held request again
(the design review, Review of revisions 4 and 5, row 3), and the derivation
of the first read after a ring reset assumes one ring cycle.
