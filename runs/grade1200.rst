Speed grade 1200
================

Speed grade 1200 is revision 1's RTL laid out anew at 833 ps in release
1.0's outline, pins and bump grid (the dassie-corr specification, section
Speed grade 1200). ``make grade`` synthesizes it at 833 ps and runs the
release's flow with the grade's constraints (``constraints/1200``) into
``build/grade1200``. Its first layout is called grade1, and the whole
sign-off of that layout g1full.

Closing the period
------------------

The worst setup slack of each unit at placement (``make unit-slack``, func
mode at SS with estimated wires), in three steps:

============= ============== ============== ==============
Unit          release at 833 repaired at    synthesized
              ps (ps)        833 ps (ps)    at 833 ps (ps)
============= ============== ============== ==============
u_pfb         -67.7          +30.0          +46.9
u_fft         -71.0          +22.6          +36.0
u_rotator     -74.5          +22.0          +39.9
u_crossbar    +40.1          +151.5         +152.7
u_cmac        +38.7          +86.7          +97.3
u_corner_turn +72.5          +119.2         +90.4
u_in_stage    +148.4         +198.2         +153.6
SLVT cells    5.3%           9.7%           9.6%
Design area   21,134 um2     21,259 um2     21,284 um2
============= ============== ============== ==============

The first column is release 1.0's placement (its netlist, synthesized and
repaired at 941 ps) timed with the grade's constraints: the filter's tap sum,
the FFT's twiddle multiply and the rotator's weight multiply miss by 68 to
75 ps, everything else meets. At 941 ps the same placement read +37.0,
+33.7 and +30.2 ps for those three units.

The second column (g0) places revision 1's netlist synthesized at 941 ps
with the grade's constraints. The placement's repair gives the critical
cones SLVT cells and larger drives, which takes the SLVT share from 5.3% to
9.7% of the cells and the three units to +22 to +30 ps. Vt and sizing alone
close the period at placement.

The third column (grade1) synthesizes at 833 ps as well. Synthesis then
maps the three datapaths for the shorter period at nearly the same area
(19,750 um2 against 19,724), and placement leaves them 14 to 18 ps more.
This is the grade's netlist. Design area counts the cells and the
memories (13,646 um2). The distance between the memories and their
logic and the RTL were not changed, since no path called for it: the
memory outputs are registered, and the worst paths lie between registers
inside the three datapaths.

The layout
----------

grade1 went through the release's clock tree, global and detailed routing,
fill and final timing without a change of settings (about 5 minutes with 8
layout threads). The worst slack in func mode through the stages:

=============== ========= ========= ==========
Stage           Setup SS  Hold SS   Hold FF
=============== ========= ========= ==========
placement       +36.0     n/a       n/a
clock tree      +21.3     +15.3     +5.2
global route    +19.2     +21.8     +7.9
routed, final   +24.5     +21.2     +8.0
=============== ========= ========= ==========

Global routing left 1 track of overflow on 1 gcell edge, which detailed
routing cleared with no marker left. The final layout has 54,726 cells
(fill and taps left out) at a utilization of 56.71%, against 54.09% at
the floorplan. Every mode meets setup and hold at both corners in the
flow's final timing: +24.5 ps setup at SS (shift +360.1), and +8.0 ps hold
at FF in all four modes.

The worst setup path is in the FFT, from ``u_fft.rotated_im[2]`` to
``u_fft.twiddle2_im[16]``: 748 ps of logic through the twiddle multiply's
adder tree, mostly SLVT full adders and majority gates::

    326.72 ^ u_fft.rotated_im[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    390.68 v u_fft.rotated_im[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    ...
   1075.15 ^ u_fft.twiddle2_im[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1099.67   data required time
     24.53   slack (MET)

The worst hold path at FF is a scan link between neighbouring flops of the
rotator's multiply, ``u_rotator.ri_part[2][6]`` QN to
``u_rotator.ri_part[1][10]`` SI, with no cell between them. The capture
flop's leaf buffer is 2.6 ps later than the launch's, and the link holds
+8.0 ps. Each of the 20 worst hold paths at FF, in func and in shift, is
such a link from one flop's QN straight to the next flop's SI, at +8.0 to
+9.8 ps, above the 5 ps margin to which the flow's hold repair works. The
first path with logic, the capture synchronizer in shift, holds +14.8 ps.
The short paths are thus the chains' own links between neighbouring flops,
which no skew between clock branches makes worse, so no skew fix was called
for, and no delay cells were added beyond the flow's repair.

Sign-off
--------

g1full is sign-off's whole run on grade1 with the grade's configuration
(``signoff/dassie_corr_1200.toml``, 12 cores, 41 minutes). Every check
passed but the record, since runs/signoff.csv had no row for the grade yet;
g1rec then ran the checks that give the figures with ``--record``. The
last lines of g1full::

    PASS  ir           2 of 2 items passed, 2190 s
    PASS  mutants      2 of 2 items passed, 2420 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_dumps_per_kcycle=1062.5 synth_cells=44347 ... power_mw=91.035
      period_ns=0.833 setup_slack_ns=0.030732 hold_slack_ns=0.007876 ...
    SIGNOFF FAIL dassie_corr_1200 (not signed off): 30 passed; failed: record

=================================== ================= ===================
Figure                              eco1 (full7)      grade1 (g1full)
=================================== ================= ===================
period                              941 ps            833 ps
setup at SS, every mode             +65.4 ps          +30.7 ps
hold at FF, every mode              +7.3 ps           +7.9 ps
port register skew (core_clk, SS)   8.6 ps of 47.1    9.8 ps of 41.7
VSS drop at full load               1.86%             1.75%
VDD drop at full load               1.23%             1.15%
power at TT (sign-off's model)      79.8 mW           91.0 mW
frozen ports, pins, order, outline  0 changes         0 changes
rtl points on random cycles         595 of 29,111     597 of 29,111
coverage, lines and branches        99.4%, 96.7%      99.4%, 96.7%
mutants, all and control            29 of 30, 20 of   29 of 30, 20 of 20
                                    20
DRC, opens, shorts                  0                 0
=================================== ================= ===================

Sign-off's worst setup path is the rotator's weight multiply,
``u_rotator.w_re[13]`` to ``u_rotator.rr_part[3][18]`` (+30.7 ps), and its
worst hold path at FF the scan link above (+7.9 ps). The power check runs
the bench's workload with core_clk at 833 ps, as its period items state.
The drop and the power rest on the memories' typical-only views and their
stated loads, and are estimates.

Supply drop
-----------

The grade's VSS drop (1.75%) is below revision 1's (1.86%), although the
grade draws 14% more current. The two checks feed the grid at the same 72
points per rail, and the grid in the region of the worst points is the same
in both. Each takes its activity from the bench's workload, simulated on its
own final netlist at its own period (``+period_ns=0.941`` and
``+period_ns=0.833`` in ``activity/run.log.cmd``), and neither left a pin
without activity (``power/unannotated.txt`` is empty). The memories carry
the loads of each limits file, 17.0 mW in all for revision 1 and 19.22 mW
for the grade. ``scripts/drop_compare.py`` compared the ``ir/`` folders of
the two sign-off runs of release12:

================================= ================ ================ ============
VSS                               Revision 1       Grade 1200       Ratio
================================= ================ ================ ============
load current                      113.9 mA         130.1 mA         1.14
memories                          75.9 mA          85.4 mA          1.13
cells                             38.1 mA          44.6 mA          1.17
drop at each of the 12 memories   3.6 to 10.5 mV   4.1 to 11.8 mV   1.12 to 1.14
mean drop of all pins             2.72 mV          3.13 mV          1.15
worst drop                        13.04 mV         12.23 mV         0.94
cells on the channel's top rails  45, 91.1 uA      19, 40.1 uA      0.44
worst drop, those cells unloaded  10.52 mV         11.77 mV         1.12
================================= ================ ================ ============

Each quadrant of the outline draws 13 to 17% more in the grade. Both worst
points lie at the north edge in the 8.1 um channel between filter memories
0 and 1 (x from 16.72 to 24.84 um), on the VSS rail at y = 178.74 um and 56
to 59 um from the nearest feed points: revision 1's at x = 23.54 um, the
grade's at x = 18.12 um. The two top VSS rails of that channel reach the
upper grid through one via stack each, at x = 20.4 um, and the current of
the cells on them flows along the M1 and M2 rails to that stack. Revision 1
keeps release 1.0's placement, which put 45 cells on those rails, 28 of them
buffers of the filter memories' shared write data (``wd_in``). They send
91.1 uA up the stacks, and the drop along the rail at y = 178.74 um rises by
1.46 mV from the stack (11.58 mV) to the rail's end. The grade's placement
put 19 cells there, 12 of them such buffers, and its rail rises by 0.70 mV
(11.53 to 12.23 mV).

To confirm this, sign-off's VSS script of each run was run again alone, in
a scratch folder, with the loads of those cells set to zero (0.08% of the
current in revision 1). Revision 1's worst drop then falls to 10.52 mV
(1.50%) and the grade's to 11.77 mV (1.68%, at filter memory 0), 12% more,
as at every memory.

The 1.75% is right for the grade's layout. It is lower because revision 1's
worst point is a local peak from the placement of a few dozen cells at one
rail end, and not because the grade loads the grid less. Averaged over 10 um
squares, the grade's drop is higher in 302 of the 303 squares with more than
1 mV, by 14% at the median and by 8 to 23% in nine squares of ten, in step
with its current. The worst pin of a square follows the cells placed there,
and ranges from 0.56 to 2.07 times revision 1's. VDD shows the same.
Revision 1's worst VDD point (8.62 mV) lies on the same rows, and its next
(8.51 mV) at a clock leaf buffer at (64.75, 138.51 um), while the grade's
worst (8.02 mV) is at filter memory 3, where revision 1 reads 7.11 mV. The
trial with the cells unloaded is not part of sign-off, and only VSS was run
that way.

Own checks
----------

``make grade-own`` passed on grade1: idle 2.31 mW (6.2%) and partial load
17.60 mW (47.3%) of the full-load cell power of 37.17 mW, each at 1.2 GHz;
SLVT 8.4% of 54,726 cells; the four-state reset run; utilization 54.09% at
the floorplan and 56.71% routed; 72 + 72 bump feed points; the scan of
9,053 flops through every chain with 75 captures; memory test and TAP on
the netlist; the self-tests; and the bump rails, whose M8 and M9 shapes,
vias and abstract pins equal release 1.0's. Revision 1's full-load cell
power was 31.46 mW at 1.0625 GHz, so the grade draws 18% more. The clock
accounts for 13%; the rest comes with the layout's 4.6% more cells and its
larger SLVT share, which were not broken down.

Views
-----

``make grade-views`` wrote the grade's views into ``views/1200``. Its
abstract is byte for byte release 1.0's and revision 1's, and ``make twelve
LEF=views/1200/dassie_corr.lef`` placed it twelve times on the reference
arrangement and passed, with its check failing on each of the broken
inputs (11 passed). The differences of the timing models at the ports are
given in the integration notes, section Speed grades.

Release 1.2
-----------

release12 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean checkout of b62c7ce with an empty build folder (132 minutes). It
rebuilt run14, eco1 and grade1 byte for byte, found every committed view
equal to its build, and ran the own checks of the three layouts beside the
three sign-off runs. The last lines of those runs::

    SIGNOFF PASS dassie_corr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dassie_corr_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=91.035 period_ns=0.833 setup_slack_ns=0.030732 hold_slack_ns=0.007876 ...
    SIGNOFF PASS dassie_corr_1200: 31 passed; not applicable: antenna, levels, faults

With the release bars only the design's own bench counts for mutants, and
mutants 19 and 99 survive there in the grade's configuration as in revision
1's (28 of 30 and 19 of 20, against 26 and 14).

Not done
--------

No fix by class beyond Vt and sizing was tried, since the first layout met
every target; the memory positions and the grid below the bump rails are
release 1.0's. Sign-off's worst setup slack is +30.7 ps, 3.7% of the
period, so the grade has less margin than revision 1 (7.0%).
