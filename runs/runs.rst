Runs
====

Every run that decided something, newest last. Timing is the worst setup
and hold slack over the four modes at the slow corner, with scan flops, clock
gates, 5% derates and uncertainty, and ideal clocks before the clock tree.
Area is the placed cell area; the core is 38,570 um2.

============== ======= =========== ========= ===== ======== ======== ===== ========== =====================
Run            Commit  Stage       WNS (ps)  TNS   Hold     Overflow DRC   Area (um2) Record
============== ======= =========== ========= ===== ======== ======== ===== ========== =====================
run0           018becb placement   +37.1     0     n/a      n/a      n/a   21,124     first_floorplan.rst
run1           1619321 placement   -140.6    n/a   +12.3    n/a      n/a   21,124     placement.rst
run2           b5dfe1d placement   -57.6     n/a   +13.0    n/a      n/a   21,097     placement.rst
run3           0622571 placement   -2.4      n/a   +12.0    n/a      n/a   21,120     placement.rst
run4           8b396b6 placement   +49.7     0     +18.0    n/a      n/a   21,114     placement.rst
route3         0622571 routed      +40.2     0     +5.9     0        3     21,454     route.rst
run5           f89540b routed      +41.3     0     +8.0     0        0     21,442     route.rst
full1          f89540b sign-off    +46.0     0     +7.7     0        0     21,442     signoff_first.rst
run6           800ff6c routed      +38.2     0     +6.0     39       0     21,507     signoff_run7.rst
run7           d0fc7d7 routed      +28.6     0     +6.6     62       0     21,520     signoff_run7.rst
full3          d0fc7d7 sign-off    +41.9     0     +6.6     62       0     21,520     signoff_run7.rst
full5          de388d9 sign-off    +41.9     0     +6.6     62       0     21,520     signoff_run7.rst
run8           4681e2a global rte  +25.1     0     +7.6     44       n/a   21,520     closure.rst
run8c          4681e2a global rte  +33.2     0     +8.2     22       n/a   21,527     closure.rst
run10          5a90b88 routed      +32.3     0     +8.1     0        0     21,599     closure.rst
run11          5a90b88 routed      +17.5     0     +6.0     2        0     21,614     closure.rst
run12          adc5708 routed      +36.3     -4.2  -4.2     1        0     21,603     closure.rst
run13a         adc5708 global rte  +26.6     0     +8.2     2        n/a   21,579     closure.rst
run14          adc5708 routed      +55.5     0     +7.5     0        0     21,622     closure.rst
full6          f67c3e1 sign-off    +65.6     0     +7.3     0        0     21,622     closure.rst
release1       e72a061 release     +65.6     0     +7.3     0        0     21,622     closure.rst
eco1           27e9c59 ECO, routed +42.6     0     +7.5     0        0     21,666     eco1.rst
full7          0289d87 sign-off    +65.4     0     +7.3     0        0     21,666     eco1.rst
release11      f22bd17 release     +65.4     0     +7.3     0        0     21,666     eco1.rst
g0             2b69a9a placement   +22.0     0     n/a      n/a      n/a   21,259     grade1200.rst
grade1         2b69a9a routed      +24.5     0     +8.0     1        0     21,874     grade1200.rst
g1full         212f8b5 sign-off    +30.7     0     +7.9     1        0     21,874     grade1200.rst
release12      b62c7ce release     +30.7     0     +7.9     1        0     21,874     grade1200.rst
held           402acd9 held route  n/a       n/a   n/a      0        0     21,666     held_route.rst
spares1        7b939c9 spare stage +42.6     0     +7.5     0        0     21,728     rev2.rst
so_spares_full 7b939c9 sign-off    +65.4     0     +7.3     0        0     21,728     rev2.rst
rev2           ca5bc55 metal-only  +40.8     0     +7.5     0        0     21,728     rev2.rst
so_rev2_full   ca5bc55 sign-off    +63.7     0     +7.3     0        0     21,728     rev2.rst
release13      a9ee4f4 release     +63.7     0     +7.3     0        0     21,728     rev2.rst
rev3a          c02e405 routed      +18.3     0     +6.1     0        0     21,728     rev3.rst
so_rev3a       ee633af sign-off    +27.5     0     +6.4     0        0     21,728     rev3.rst
so_rev3rec     dfacb90 sign-off    +27.5     0     +6.4     0        0     21,728     rev3.rst
release14      0fe256e release     +27.5     0     +6.4     0        0     21,728     releases.rst
compact1       20692c2 global rte  +13.5     0     +7.4     1        n/a   21,700     compact.rst
compact2       20692c2 routed      +24.1     0     +7.0     0        0     21,728     compact.rst
so_compact2a   20692c2 sign-off    +32.1     0     +6.7     0        n/a   21,728     compact.rst
compact3       2c0a538 routed      +29.1     0     +7.6     0        0     21,710     compact.rst
so_compact3rec f9b0776 sign-off    +43.9     0     +7.3     0        0     21,710     compact.rst
compact4       cb44e1d routed      +29.3     0     +7.6     0        0     21,709     compact.rst
so_compact4a   cb44e1d sign-off    +44.1     0     +7.6     0        n/a   21,709     compact.rst
so_compact4rec 3831186 sign-off    +44.1     0     +7.6     0        0     21,709     compact.rst
release15      db01852 release     +44.1     0     +7.6     0        0     21,709     releases.rst
rev3lay        e512305 routed      +18.3     0     +6.1     0        0     21,728     rev4.rst
so_rev3cross   2d8cc73 crossings   n/a       n/a   n/a      n/a      n/a   21,728     rev4.rst
rev4a          e512305 routed      +33.2     0     +4.8     0        0     21,780     rev4.rst
so_rev4arec    c245fcb sign-off    +42.0     0     +4.6     0        0     21,780     rev4.rst
compact5       e512305 routed      +19.9     0     +5.5     0        0     21,687     rev4.rst
so_compact5rec 34fc2a6 sign-off    +27.9     0     +5.3     0        0     21,687     rev4.rst
grade2         e512305 routed      +15.9     0     +5.3     0        0     21,782     rev4.rst
so_grade2rec   34fc2a6 sign-off    +20.1     0     +5.2     0        0     21,782     rev4.rst
rev4b          34fc2a6 routed      +24.4     0     +5.9     0        0     21,703     rev4.rst
so_rev4brec    34fc2a6 sign-off    +32.8     0     +5.2     0        0     21,703     rev4.rst
rev4c          0ba713d routed      +39.2     0     +7.4     n/a      0     21,681     rev4e.rst
rev4d          e2da871 routed      +21.9     0     +7.0     n/a      0     21,766     rev4e.rst
compact6       e2da871 routed      +29.7     0     +6.4     n/a      0     21,698     rev4e.rst
grade3         0ba713d routed      +25.9     0     +6.9     1        0     21,820     rev4e.rst
rev4e          e2da871 routed      +20.9     0     +7.0     0        0     21,765     rev4e.rst
compact7       e2da871 routed      +20.5     0     +8.2     2        0     21,689     rev4e.rst
so_rev4efin    ec74800 sign-off    +30.5     0     +6.8     0        0     21,765     rev4e.rst
so_compact7fin ec74800 sign-off    +26.3     0     +7.8     2        0     21,689     rev4e.rst
so_grade3fin   ec74800 sign-off    +38.2     0     +6.9     1        0     21,820     rev4e.rst
============== ======= =========== ========= ===== ======== ======== ===== ========== =====================

run0 placed the units before the top level was integrated, with the array
wired in a copy of the top. Hold is ideal-clock hold at the slow corner and
says little before the clock tree. route3 took the run3 placement through
the clock tree and routing; its timing is after extraction, its hold the
worst of SS and FF, and its DRC count the router's markers left.

run6 carries the CMAC cells' operand and dump gates; its VSS drop (3.01%,
sign-off's drop check alone), the buffer missing at ring_rst_n and a part of
a whole sign-off (full2, stopped once run7 existed) led to run7, which adds
the wider VSS grid and keeps the port buffers. From run6 on, Overflow is the
global router's last count of tracks over capacity, which detailed routing
then cleared; DRC is the router's markers, and for full3 sign-off's own
rule check.
full5 is ``make signoff`` in a clean checkout of de388d9 with an empty build
folder: it rebuilt the layout from synthesis, byte for byte the run7 DEF and
netlist, and ended in SIGNOFF PASS.

run8 to run14 close the margins of run7 (runs/closure.rst). They were built
from the working tree ahead of the commit named, which holds their change;
run8 had a grid with M7 straps wider than the kit allows; run8 and run8c
were judged at global route only. run12's TNS and hold are one endpoint at
FF. full6 is sign-off's whole run on the run14 layout, which also recorded
runs/signoff.csv. release1 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of e72a061 with an empty build folder: it rebuilt run14 byte for
byte, found the committed views equal to the build and the figures within 2%
of the record, and ended in SIGNOFF PASS with the release bars.

eco1 is revision 1, the ECO stage of ``make eco`` on the run14 database
(runs/eco1.rst); its WNS and hold are the flow's final timing, its overflow
that of the incremental global route. full7 is sign-off's whole run on the
eco1 layout with the revision 1 configuration, which also recorded its
figures in runs/signoff.csv.

release11 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of f22bd17 with an empty build folder. It rebuilt run14
byte for byte and eco1 byte for byte, ran both configurations with the
release bars and the own checks of both layouts, and ended in SIGNOFF PASS
for each; its row gives revision 1's figures.

g0 and grade1 are speed grade 1200 at 833 ps (runs/grade1200.rst). g0
placed revision 1's netlist synthesized at 941 ps with the grade's
constraints, and its WNS is the worst unit's from ``make unit-slack``;
grade1 is the grade's layout, synthesized at 833 ps, with its flow's final
timing. g1full is sign-off's whole run on grade1 with the grade's
configuration; it passed every check but the record, which g1rec then wrote
into runs/signoff.csv.

release12 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of b62c7ce with an empty build folder (132 minutes). It
rebuilt run14, eco1 and grade1 byte for byte, ran the three configurations
with the release bars and the own checks of all three layouts, and ended in
SIGNOFF PASS for each; its row gives the grade's figures.

spares1 is the spare-cell layout and rev2 revision 2 on it by metal alone
(runs/rev2.rst); their rows give the flow's final timing. so_spares_full
is the spare-cell layout's whole sign-off with `--record`,
which wrote its rows of runs/signoff.csv, and so_spares_bench its bench and
coverage again once the corner bench had joined its configuration.
so_rev2_full is revision 2's whole sign-off with `--record`; an
earlier one on the first binding was stopped after its electrical check had
failed on slew. held is the proof of the held route on a stand-in change in
eco1 (runs/held_route.rst), and so_1200_bench the grade's bench and
coverage with the corner bench at 833 ps.

release13 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of a9ee4f4 with an empty build folder and an empty HOME
(140 minutes). It built run14, eco1, grade1, spares1 and rev2, ran the five
configurations with the release bars and the own checks of all five layouts,
and ended in SIGNOFF PASS for each; its row gives revision 2's figures. Every
view it wrote equals the committed one byte for byte. The builds of earlier
releases were no longer on the machine, so its DEFs were compared with none;
``make layout-sums`` wrote their sums to runs/release13_sums.txt.

rev3a is revision 3's layout, ``make rev3`` with the spare stage after
placement, and its row gives the flow's final timing (runs/rev3.rst).
so_rev3a is its whole sign-off, which passed every check but the record,
and so_rev3rec the same run again with `--record`, which wrote revision 3's
rows of runs/signoff.csv.

release14 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of 0fe256e with an empty build folder and an empty HOME
(149 minutes). It built all six layouts, ran the six configurations with the
release bars, the own checks of every layout and the bench checks of
revisions 2 and 3, and ended in SIGNOFF PASS for each; its row gives revision
3's figures. The final DEF and netlist of the five earlier layouts equal
release13's sums, revision 3's equal rev3a's, and runs/release14_sums.txt
gives all six.

compact1 to compact4 are the compact layout's runs (runs/compact.rst), each
``make compact`` from revision 3's netlist. compact1 ran before 20692c2 with
the south pins in the gap of the south row, and its row gives its first
global route, which overflowed by one gcell; 20692c2 holds the pins in C2's
channel. compact2 is 20692c2 routed, compact3 the same floorplan at a
placement density of 0.74 (given as ``FLOW_PLACE_DENSITY`` before 6884bee
made it a setting), and compact4 compact3's placement with the port buffer's
name and the slew margin of cb44e1d. so_compact2a ran sign-off's timing,
clock, electrical and drop checks on compact2, and so_compact4a its
parasitics, electrical and timing checks on compact4. so_compact3rec is
compact3's whole sign-off with ``--record``, which failed on the
parasitics, slew, power and drop checks and on the mutants check's build of
the front gate probe. so_compact4rec is compact4's whole sign-off with
``--record``, which wrote the compact configuration's rows of
runs/signoff.csv and failed only on that build of the probe.

release15 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of db01852 with an empty build folder and an empty HOME.
It built all seven layouts and ended in SIGNOFF PASS for the first six
configurations in 125 minutes. The compact configuration's sign-off then
stopped on a full disk, and ran again in the same checkout with the same
command to SIGNOFF PASS; its row gives the compact layout's figures. The
six earlier layouts equal release14's sums, the compact layout's equal
compact4's, and runs/release15_sums.txt gives all seven.

rev3lay is revision 3's RTL laid out by ``make rev3``'s settings in a folder
of its own, the reference of rev4a's power and the layout on which
so_rev3cross ran sign-off's crossing check with the flags' synchronizer
entry removed. rev4a is ``make rev4`` at the release's placement density of
0.62, and so_rev4arec its whole sign-off with ``--record``, which failed the
power goal (80.191 mW) and the coverage and mutants checks, whose corner
cases were still the release model's. rev4b is the same at 0.70, which
``make rev4`` now sets, and compact5 and grade2 are ``make compact`` and
``make grade`` on revisions 4 and 5. so_compact5rec passed; so_grade2rec
failed only its bench checks, on revision 1's IDCODE in the bench, and
so_rev4brec passed. The layouts were built from the working tree ahead of
the commit named, which holds their change.

rev4c to compact7 and grade3 are the layouts of the amended revisions 4 and 5,
built from the working tree that the named commit holds. rev4c took rev4b's
settings, rev4d and compact6 the clock trees' aim of 45 ps, and rev4e and
compact7 also the leakage recovery at global route. The timing of rev4d and
compact6 is that of the func mode, since their stages were rebuilt before
the other modes' reports were kept, and their overflow was not kept either.
Overflow here counts the gcells over the derated capacity after the repair at
global route, which detailed routing then cleared. so_rev4efin,
so_compact7fin and so_grade3fin are the whole sign-off of rev4e, compact7 and
grade3 with ``--record``.

release1, release11, release12, release13, release14 and release15 are recorded together in
runs/releases.rst, with the verdict and figures of every configuration and
the misses that each release left standing.
