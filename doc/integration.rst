dassie-corr integration notes
=============================

The chip holds twelve instances of ``dassie_corr``, each placed unchanged, with
ports of its own for the sample streams, the register ring, the test access
port, clocks and resets. The slices are joined only by the register ring and,
where the chip chains them, by the TAP. Figures name the run that made them.
Those that rest on the memories' typical-only views are estimates.

Revision
--------

In grade 1062 the chip takes revision 4, a full mask set of its own: in
release 1.0's outline (rev4e) for a row at a 250 um pitch, or in the compact
outline (compact7) for a row at a 200 um pitch (section Compact layout). In
grade 1200 it takes revision 5 (grade3), which has no spare cells. Revision 4
is revision 3 with a repair, and revision 5 is revision 1 with the same
repair (the dassie-corr specification, section Revisions 4 and 5). The
filter applies the prototype in time order, FLAGS reads a copy in the ring
node that is loaded at every acknowledge of the core and kept through a ring
reset, and a transfer that the ring reports refused for a core reset is never
performed after the reset (the dassie-corr interface, sections Registers,
Transfers to the core and Requests that meet). Each of the three layouts is
synthesized and laid out anew from the repaired RTL.

============ ============ ========== ============== ===========================
Layout       Grade        Function   IDCODE         Views
============ ============ ========== ============== ===========================
run14        1062         release    0x0DA55001     ``views/``, frozen
                          1.0                       reference only
rev4e        1062         revision 4 0x4DA55001     ``views/rev4/``
compact7     1062         revision 4 0x4DA55001     ``views/compact/``
grade3       1200         revision 5 0x5DA55001     ``views/1200/``
============ ============ ========== ============== ===========================

The chip no longer takes release 1.0's layout (run14). It is still built,
because rev4e and grade3 are frozen against its ports, pins, pin order and
outline, and compact7 against its ports, pin order and the heights of its
west and east pins. The earlier layouts (eco1, spares1, rev2, rev3, compact4
and grade1) were signed off in release 1.5, a clean checkout of commit
db01852.

Masks
~~~~~

Revision 4's mask set in release 1.0's outline (rev4e) keeps release 1.0's
outline, pins, pin order, bump rails, floorplan and grid, and its cells are
placed at a density of 0.70 (0.62 in the release). Nothing changes for the
chip. The abstract is byte for byte release 1.0's, the constraints of every
mode come from the same files, and the bump pads and their M8 and M9 rails
equal release 1.0's. The own bump-rail check on rev4e finds the M8 and M9
straps, the V7 and V8 vias and the abstract's M9 supply pins of both rails
equal to release 1.0's, shape for shape.

Its 681 spare cells stand in 61 groups, placed by the flow as fixed cells on
a 9 by 8 grid of 23.9 by 22.4 um. Every group holds a scan flop, INVx1,
NAND2x1, NOR2x1 and the tie cells, and 35 groups also hold AOI21x1, XOR2x1,
BUFx2, OAI21x1, XNOR2x1, BUFx4, AO22x1, HB1xp67 and INVx3, so that every
register lies within 16.5 um of a group and within 24.6 um of every type
(``build/rev4/spare_reach.txt``). They are 1.44% of the 47,184 placed logic
cells, and ``build/rev4/spare_cells.txt`` lists them. The spares and their
tie nets are marked dont_touch in the layout database, and a metal-only
change lifts that mark before it rewires one.

Ring and TAP
~~~~~~~~~~~~

=================== ==========================================================
Item                Revision 4 against revision 3, revision 5 against
                    revision 1
=================== ==========================================================
ports, pins,        none in rev4e and grade3, whose abstracts are byte for
outline, rails      byte release 1.0's. compact7 has an outline of its own
                    (section Compact layout)
dump output         the same format, order and latency, but the filter
                    applies the prototype in time order, so a tone between
                    channel centres no longer leaks into far channels
FLAGS read          the node's copy, which returns the old word while a
                    FLAGS write is pending and zero once the node sees a
                    core reset, never a mix of two words. Revisions 3 and 1
                    read the core's register through 16 separate
                    synchronizer bits
refused transfer    a transfer that ends refused for a core reset was
                    performed before the reset or not at all. Revisions 3
                    and 1 could perform it after a core reset of one to four
                    core cycles
STATUS bit 3        as before: revision 4 shows memory test as revision 3
                    does, and revision 5 reads 0 as revision 1 does
TAP                 IDCODE 0x4DA55001 or 0x5DA55001, and the scan chains
                    of revisions 3 and 1 (section Test access)
=================== ==========================================================

At 17.3 channels the filter of revisions 4 and 5 puts 97.6% of a tone's
power in channel 17 and 2.4% in channel 18, where revisions 3 and 1 put
14.6% in channel 17, 61.1% in channel 18 and 9.7% three or more channels
away (the dassie-corr specification, section Filter window). Tones at a
channel centre pass as before.

The ID register reads 0xDA55 in every revision, so a ring host learns the
revision from IDCODE through the TAP, or from the chip's own record of the
slices it carries, and treats STATUS bit 3 as unknown unless the version field
is 2, 3 or 4. To see the result of a FLAGS write it reads FLAGS once STATUS
bit 0 has cleared. On a refused transfer it reads STATUS once more: bit 3 set
means memory test, bit 2 set means a core reset, and neither means that the
cause has passed (the dassie-corr interface, section Registers). A transfer
refused for a core reset can be sent again once the reset has passed, since
nothing of it is performed after the reset.

Speed grades
------------

The chip takes one of two speed grades, by the width of its coarse band:
revision 4 in grade 1062, and revision 5 in grade 1200. The layouts rev4e and
grade3 stand in the same place with the same abstract, bump pads and rails, so
the chip's floorplan, bump map and ring routing serve either. The compact
layout needs a row of its own (section Compact layout).

=============== ================= ================= =========================
Coarse band     Grade             Core clock        Views
=============== ================= ================= =========================
33.2 MHz        1062 (rev4e)      1.0625 GHz        ``views/rev4/``
33.2 MHz        1062 (compact7)   1.0625 GHz        ``views/compact/``
37.5 MHz        1200 (grade3)     1.2 GHz           ``views/1200/``
=============== ================= ================= =========================

Grade 1200 is a layout of its own, synthesized and placed at 833 ps from
revision 5's RTL, so its cells and timing arcs differ from rev4e's. At the
ports revision 5 differs from revision 4 only where revision 1 differs from
revision 3: STATUS bit 3 reads 0, IDCODE is 0x5DA55001, and the scan chains
are revision 1's (section Test access), with no spare cells. Its abstract
is byte for byte release 1.0's, and the own bump-rail check
(``scripts/bump_rails.py``) on grade3 finds its M8 and M9 rails, their vias
and its supply pins equal to release 1.0's, shape for shape.

At the ports the grade differs as follows. The port budgets shrink with the
period (``in_*`` 333 ps, ``out_*`` 458 ps). The worst arcs of the two timing
models (``views/1200/`` against ``views/rev4/``, the largest entry of each
table, grade3 less rev4e):

================================ ================== ==================
Arc                              SS                 FF
================================ ================== ==================
``in_valid`` setup to core_clk   +16.7 ps           +10.9 ps
``in_valid`` hold                -7.8 ps (223.8)    -6.8 ps (129.0)
``in_start`` setup               +14.1 ps           +9.0 ps
``in_start`` hold                -5.1 ps (225.2)    -4.7 ps (130.1)
``in_data`` setup, hold          -22.7 to +47.0 ps  -13.6 to +25.6 ps
``out_*`` clock to output        -28.3 to -2.4 ps   -22.4 to -8.5 ps
``ring_in_*`` setup, hold        -79.6 to +86.0 ps  -40.0 to +41.0 ps
``ring_out_*`` clock to output   -8.5 to +15.6 ps   -5.1 to +5.3 ps
``tdi`` to core_clk (capture)    +26.1 ps setup     +20.1 ps setup
``tdo`` clock to output, tck     -12.3 ps           -2.3 ps
``tdo`` clock to output,         -7.5 ps            -1.6 ps
core_clk (capture)
core_clk insertion (max)         -0.4 ps            -9.7 ps
================================ ================== ==================

Every ``in_*`` pin of the grade needs more setup and less hold than in
rev4e: up to 47 ps more setup at SS and 26 ps more at FF (``in_data``), and
4 to 23 ps less hold (absolute hold values in parentheses). A chip that may
take either layout must therefore give its inputs the grade's setup and
rev4e's hold, or time its input stage with both models. The ring ports of
neighbouring slices are timed with their own layout's model (section Register
ring).

The grade's tree, from the clock report on grade3 in func mode:

======== ====== ========= ====== ====== ====== ========= ==========
Clock    Corner Registers First  Mean   Last   Port      Worst from
                          (ps)   (ps)   (ps)   registers mean (ps)
======== ====== ========= ====== ====== ====== ========= ==========
core_clk SS     8,659     284.0  299.7  313.5  91        9.6
core_clk FF     8,659     158.4  170.1  178.3  91        6.4
ring_clk SS     408       174.9  178.6  181.9  18        1.3
ring_clk FF     408       99.3   101.9  104.0  18        0.7
tck      SS     80        325.0  328.0  329.2  22        0.9
tck      FF     80        188.2  191.0  191.8  22        0.6
======== ====== ========= ====== ====== ====== ========= ==========

The limit for the port registers is 41.7 ps, 5% of the period. The grade's
mean ``core_clk`` insertion is 8.1 ps earlier than rev4e's at both corners,
its ``ring_clk`` insertion 13.9 ps later at SS and 4.6 ps later at FF, and
its ``tck`` insertion 29.5 and 17.7 ps earlier (section Clock tree).

Power per slice at 1.2 GHz, at TT with grade3's parasitics and the bench's
activity at 833 ps, with the memories at the grade's loads (1.13, 1.81 and
2.26 mW per memory, 19.22 mW in all), from the own power check on grade3;
estimates:

============ ============= ============= ============= ==============
Load         Cells (mW)    Memories (mW) Slice (mW)    Twelve (mW)
============ ============= ============= ============= ==============
full         37.10         19.22         56.3          676
partial      17.51         19.22         36.7          441
idle         2.29          19.22         21.5          258
============ ============= ============= ============= ==============

The sign-off power check of grade3 reads 91.0 mW at full load with its model
of the memories (so_grade3fin), 11.5 mW more than rev4e's 79.5 mW
(so_rev4efin). Twelve slices draw 1,092 mW by that figure. Its drop check,
at the 144 feed points with the memories at the grade's loads, reads as
follows (estimates, as is the power):

====== ================== ==================== ============ ==================
Rail   Full load (grade3) 1.25 x full load     Allowed      Left for the chip
====== ================== ==================== ============ ==================
VSS    1.80% (12.6 mV)    2.25% (15.8 mV)      3% (21 mV)   0.75% (5.2 mV)
VDD    1.21% (8.5 mV)     1.51% (10.6 mV)      3% (21 mV)   1.49% (10.4 mV)
====== ================== ==================== ============ ==================

The chip's supply and its share of the drop must be sized for the grade it
takes. Grade 1200 draws 14% more than rev4e at full load by sign-off's
model, and its drop is 15% higher on VSS and 3% higher on VDD. The VSS
share left for the chip is the smallest of the three layouts (section Supply
drop).

Placement
---------

Pads and rails
~~~~~~~~~~~~~~

The slice is 215.136 x 179.280 um in rev4e and grade3 (compact7 in section
Compact layout) and is fed through 16 bumps on a 50 um grid centred on the
outline. Each bump lands on a 16 um square over M9, crossed by three M9
straps of its own rail, which are the abstract's supply pins. The bump's pad
and its V9 cuts are the chip's. Counting columns ``i`` from the west and rows
``j`` from the south, the pad at column ``i`` and row ``j`` stands at x =
32.568 + 50i um and y = 14.640 + 50j um from the origin, and is VSS where
``i + j`` is even and VDD where it is odd (the dassie-corr specification,
section Power grid). The chip's bumps continue the same pattern, so a slice
may stand wherever each of its pads meets a bump of its own rail.

Moving a slice by ``50m`` um in x and ``50n`` um in y moves every pad onto a
bump whose rail differs when ``m + n`` is odd. Mirroring changes the rails as
well. Mirrored about the x axis, a slice puts row ``j`` where row ``3 - j``
stood, because the rows are centred on the outline (14.640 + 164.640 =
179.280). With 4 rows, ``3 - j`` and ``j`` differ in parity, so every pad
stands where a pad of the other rail stood and the pattern is inverted. The
same holds for columns under a mirror about the y axis, and a rotation by 180
degrees inverts the pattern twice. The origin (the lower-left corner of the
placed outline) of a slice therefore moves from that of an upright slice as
follows.

=========== ============== =================== ============== ==============
Orientation Pad rails      Move from R0        ``ring_in_*``  ``ring_out_*``
=========== ============== =================== ============== ==============
R0          as laid out    ``m + n`` even      west edge      east edge
MX          inverted       ``m + n`` odd       west edge      east edge
MY          inverted       ``m + n`` odd       east edge      west edge
R180        as laid out    ``m + n`` even      east edge      west edge
=========== ============== =================== ============== ==============

Two slices side by side need a pitch above 215.136 um, which is 250 um on the
bump grid (``m`` = 5). That move is odd, so neighbours in a row alternate
between R0 and MX. MY and R180 turn the ring to run westwards and are not
used. Slices stacked in a column need 200 um (``n`` = 4) and keep the same
orientation.

Reference arrangement
~~~~~~~~~~~~~~~~~~~~~

The twelve slices stand in one row at a 250 um pitch, alternately R0 and MX,
in ring order from west to east. The chip places ``u_slice0`` so that its
south-west pad, at (32.568, 14.640) um from its origin, meets a VSS bump. The
other origins are given from that of ``u_slice0``.

========== ============= ============= =========== =========
Instance   Origin x (um) Origin y (um) Orientation Hop count
========== ============= ============= =========== =========
u_slice0   0             0             R0          0
u_slice1   250           0             MX          1
u_slice2   500           0             R0          2
u_slice3   750           0             MX          3
u_slice4   1,000         0             R0          4
u_slice5   1,250         0             MX          5
u_slice6   1,500         0             R0          6
u_slice7   1,750         0             MX          7
u_slice8   2,000         0             R0          8
u_slice9   2,250         0             MX          9
u_slice10  2,500         0             R0          10
u_slice11  2,750         0             MX          11
========== ============= ============= =========== =========

Origins are those of the placed outline, as in DEF. A GDS reference puts the
cell's own origin instead, which for MX lies at the top of the placed outline:
the reference for ``u_slice1`` is at (250, 179.280) um with the x axis
mirrored, and likewise for every MX slice. Under MX the south pins, the clock
and the TAP among them, face north.

The row is 2,965.136 x 179.280 um, and the channel between neighbours is
34.864 um wide. It holds the ring wires between them and the routes of the
western slice's ``out_*`` and the eastern slice's ``in_*`` to the chip's own
logic.

Checking a placement
~~~~~~~~~~~~~~~~~~~~

``scripts/place_twelve.py`` reads the abstract and a placement file and checks
that every pad of every instance meets a chip bump of its own rail, with the
chip's grid anchored by the first instance, that the ``ring_out_*`` pins of
each instance face the ``ring_in_*`` pins of the next across a gap with
overlapping ranges along the edge, and that no two outlines overlap. It takes
the pads at the sites of the 50 um grid centred on the outline, each with the
rail whose M9 shapes cross it while those of the other rail keep 1 um clear. A
placement file has one line per instance, in ring order, with its name, the x
and y of its origin in um and its orientation (R0, MX, MY or R180), and
``--write-reference`` writes the reference arrangement for the abstract given.
``make twelve`` checks the reference arrangement against release 1.0's
abstract (``views/dassie_corr.lef``, which rev4e's and grade3's equal byte
for byte, ``LEF=`` names another) and then shows the check failing on a
slice moved 25 um off the grid, on twelve upright slices, on overlapping
slices and on abstracts that lack a rail or the ring pins. The abstract of
run7, with the earlier bump pattern and ring ports, fails both the bump and
the ring check.

The compact layout is checked in the same way with its own abstract
(``views/compact/dassie_corr.lef``, ``COMPACT_LEF=`` names another). Its
reference row has the twelve slices upright at a 200 um pitch, a move of
``m`` = 4 that keeps every pad on a bump of its own rail. ``make twelve`` runs
it after the release's row and shows it failing on the release's alternation
of R0 and MX at 200 um, whose MX slices meet bumps of the other rail, and, as
for the release, on a slice moved 25 um off the grid, on overlapping slices
and on broken abstracts. While the compact abstract is missing, ``make
twelve`` fails.

Compact layout
--------------

The compact layout (compact7) is revision 4 laid out anew in an outline of
168.048 x 179.280 um. It keeps the 4 x 4 bump field, release 1.0's ports and
pin order, and every west and east pin at release 1.0's layer and height
(the own pin height check on compact7, 29 west and 74 east pins), so a chip
that takes it keeps its routes and ring links at the same heights. Its
twelve slices stand upright in one row at a 200 um pitch, 2,368.048 um in
all against 2,965.136 um, and every chip bump in the row lands on a slice.

=================== ============================ ============================
Item                rev4e                        compact7
=================== ============================ ============================
outline             215.136 x 179.280 um         168.048 x 179.280 um
pitch in a row      250 um (``m`` = 5)           200 um (``m`` = 4)
orientation         alternately R0 and MX        R0 throughout
channel between     34.864 um                    31.952 um
slices
pad columns         x = 32.568 + 50i um          x = 9.024 + 50i um
pad rows            y = 14.640 + 50j um          y = 14.640 + 50j um
south-west pad      VSS                          VSS
west and east pins  M4, release 1.0's heights    the same, the east pins on
                                                 the edge at 168.048 um
south pins          x = 118.86 to 119.44 um      x = 61.45 to 62.03 um
                    (tck first, core_clk last)   (the same order)
ring under MX       bus in reverse bit order     not used
placement density   0.70                         0.74
utilization         54.11% at the floorplan,     69.19% at the floorplan,
                    56.43% routed                71.99% routed
spare cells         681 in 61 groups, 1.44% of   495 in 33 groups, 1.05% of
                    the placed logic cells       the placed logic cells
spare reach         16.5 um to a group, 24.6 um  20.2 um to a group, 20.8 um
                    to every type                to every type
=================== ============================ ============================

The spare figures come from ``build/rev4/spare_reach.txt`` and
``build/compact/spare_reach.txt``, and the utilization from the own checks
on rev4e and compact7. Every spare group of compact7 holds all fifteen
types, and the groups stand on a 6 by 7 grid of 28.0 by 25.6 um.

A move of 4 bump pitches is even, so every slice stands as laid out and the
ring runs west to east with ``ring_out_*`` of each slice facing
``ring_in_*`` of the next in the same bit order. The south pins of every
slice face south. The channel holds about 94 wires: the western slice's
``out_*``, the eastern slice's ``in_*``, the ring link, ``ring_clk`` and
``ring_rst_n``.

========== ============= ============= =========== =========
Instance   Origin x (um) Origin y (um) Orientation Hop count
========== ============= ============= =========== =========
u_slice0   0             0             R0          0
u_slice1   200           0             R0          1
u_slice2   400           0             R0          2
u_slice3   600           0             R0          3
u_slice4   800           0             R0          4
u_slice5   1,000         0             R0          5
u_slice6   1,200         0             R0          6
u_slice7   1,400         0             R0          7
u_slice8   1,600         0             R0          8
u_slice9   1,800         0             R0          9
u_slice10  2,000         0             R0          10
u_slice11  2,200         0             R0          11
========== ============= ============= =========== =========

The chip places ``u_slice0`` so that its south-west pad, at (9.024, 14.640)
um from its origin, meets a VSS bump. ``tests/cases/placement_compact.txt``
holds this row, and ``make twelve`` checks it against the compact abstract
(section Checking a placement).

The cells of compact7 draw 31.06 mW at full load, 13.80 mW at partial load
and 1.79 mW at idle, 0.21, 0.09 and 0.006 mW less than those of rev4e (own
power checks at TT, estimates). Sign-off's power check reads 79.329 mW for
compact7 (so_compact7fin) against 79.501 mW for rev4e (so_rev4efin), also
estimates. Its drop is given in section Supply drop, and its tree in section
Clock tree.

Register ring
-------------

The chip drives ``ring_in_*`` of ``u_slice0`` from its ring host, joins the
``ring_out_*`` pins of each slice to the ``ring_in_*`` pins of the next, and
returns ``ring_out_*`` of ``u_slice11`` to the host. A packet with hop count
``k`` is executed by ``u_slice<k>`` (the dassie-corr interface, section
Register ring).

Each node has three registers between ``ring_in_*`` and ``ring_out_*``: the
port registers at the west edge, a second stage, which lets the node see the
next byte's frame bit and so know the last byte of a packet before it forwards
it, and the output registers at the east edge.

=============================== ===================== ==========
Path                            ring_clk cycles       Time
=============================== ===================== ==========
one slice, ring_in to ring_out  3                     24 ns
twelve slices                   36                    288 ns
=============================== ===================== ==========

The host adds its own registers to this. The last byte of a packet of ``b``
bytes leaves ``u_slice11`` 36 + ``b`` - 1 cycles after the first byte entered
``u_slice0``.

The ring ports are timed against ``ring_clk`` (8 ns) with 3.6 ns of input and
output delay outside the slice, counted from the mean clock arrival at the
slice's registers. Between neighbours a link is a single ``ring_clk`` cycle
from the output registers of one slice to the port registers of the next, over
about 35 um of wire, and the chip times it with the two slices' timing models
rather than by adding the budgets. Hold is the tighter side. The table gives,
at FF, the earliest change of ``ring_out_*`` after the ``ring_clk`` edge at
the slice's pin and the most hold that ``ring_in_*`` needs (the smallest entry
of the early clock-to-output tables and the largest of the hold tables, over
every ring pin, in each layout's FF timing model). The ``ring_clk`` arrivals
at two neighbours must stay within the difference of each other, less the
wire's delay.

========= ==================== ================ ==============
Layout    ``ring_out_*``       ``ring_in_*``    Window
          earliest change      hold
========= ==================== ================ ==============
rev4e     173.5 ps             88.8 ps          about 85 ps
compact7  151.3 ps             63.5 ps          about 88 ps
grade3    177.7 ps             69.9 ps          about 108 ps
========= ==================== ================ ==============

The rev4e layout leaves the narrowest window, because its ``ring_in_*`` needs
the most hold.

The ring pins lie within 0.8 um of mid-height, ``ring_in_*`` with ``ring_clk``
and ``ring_rst_n`` on the west edge and ``ring_out_*`` on the east edge, in
the same bit order along both edges. Under MX that order is reversed, so
between an upright slice and a mirrored one the nine wires of each link cross.
The chip's router must swap them within the channel. The outline is 3,735 M4
tracks high, so under MX every pin on the west and east edges lies half a
track (0.024 um) off the chip's M4 grid, and the router reaches it with a jog.

Test access
-----------

Each slice has its own ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. The
chip may share ``tck``, ``tms`` and ``trst_n`` and daisy-chain the slices,
from the chip's TDI pin into ``tdi`` of ``u_slice0``, ``tdo`` of each slice
into ``tdi`` of the next, and ``tdo`` of ``u_slice11`` to the chip's TDO pin.
The instruction register of a slice is 4 bits long (the dassie-corr interface,
section Test access port), so the chain of twelve TAPs has 48 bits of
instruction. Capture-IR loads 0b0001 in each, so the first 48 bits shifted out
are that pattern twelve times, least significant bit first.

============ ========================= =============================
Instruction  Data register per slice   Chain of twelve
============ ========================= =============================
IDCODE       32 bits                   384 bits
BYPASS       1 bit                     12 bits
TESTCTRL     4 bits                    48 bits
MBIST_STATUS 13 bits                   156 bits
SCAN         9,059 or 9,054 bits       108,708 or 108,648 bits
CHAIN        one of the 8 chains       by TESTCTRL of each slice
============ ========================= =============================

The IDCODE and the scan lengths depend on the layout. The scan lengths come
from the own scan check on each final netlist, which shifts every flop
through SCAN and through each chain under CHAIN.

========= ============ ========== ================ =======================
Layout    IDCODE       SCAN       CHAIN            Spare flops, outside
                       (bits)     (bits)           the chains
========= ============ ========== ================ =======================
rev4e     0x4DA55001   9,059      1,132 or 1,133   61
compact7  0x4DA55001   9,059      1,132 or 1,133   33
grade3    0x5DA55001   9,054      1,131 or 1,132   none
========= ============ ========== ================ =======================

To reach one slice the others are put in BYPASS, which adds one bit each to
its data register.

``tdo`` leaves the slice from a register that loads on the rising edge of
``tck``, half a cycle ahead of the falling edge on which IEEE 1149.1 changes
TDO, so the chip's TAP pin must retime it onto the falling edge. Inside the
chain each link from ``tdo`` to the next ``tdi`` is timed from rising edge to
rising edge. The ``tck`` arrivals at two slices joined in the chain must stay
within the window below of each other, less the wire's delay. It is taken
at FF as for the ring.

========= ==================== ================ ==============
Layout    ``tdo`` earliest     ``tdi`` hold     Window
          change
========= ==================== ================ ==============
rev4e     262.6 ps             165.5 ps         about 97 ps
compact7  244.4 ps             140.5 ps         about 104 ps
grade3    249.1 ps             124.7 ps         about 124 ps
========= ==================== ================ ==============

Clocks and resets
-----------------

The chip supplies three clocks to every slice. They are asynchronous to one
another, and the slice synchronizes every crossing between them.

======== ========== ========== ================ ================
Clock    Period     Frequency  Setup            Hold
                               uncertainty      uncertainty
======== ========== ========== ================ ================
core_clk 941 ps     1.0625 GHz 28.3 ps          8 ps
ring_clk 8 ns       125 MHz    240 ps           8 ps
tck      40 ns      25 MHz     1.2 ns           8 ps
======== ========== ========== ================ ================

The table gives grade 1062. In grade 1200 (grade3) ``core_clk`` has a period
of 833 ps (1.2 GHz) and 25 ps of setup uncertainty. The slice was closed with
the uncertainty in the table, so the jitter of each clock at the clock pin
must stay within it. Each domain has an active-low reset, asserted
asynchronously.

========== ======== ===========================================================
Reset      Clock    Release
========== ======== ===========================================================
core_rst_n core_clk synchronized in the slice by two stages, core_clk running
ring_rst_n ring_clk synchronized in the slice by two stages, ring_clk running
trst_n     tck      with ``tms`` held high
========== ======== ===========================================================

``core_clk`` and ``ring_clk`` must run while their resets are asserted,
because every flop but the synchronizers and the TAP clears synchronously.
The path from each reset pin to its synchronizer is held to one ``core_clk``
period inside the slice (941 ps, or 833 ps in grade 1200). The effect of each
reset is given in the dassie-corr interface, section Resets.

Port budgets
------------

The chip must meet these delays outside the slice. They count from the mean
clock arrival at the slice's registers (see Clock tree), and every minimum
delay is 0, so data at an input must not change before the clock edge has
reached those registers.

============= ======== ============= =========== =============== =======
Ports         Clock    func          shift       capture         mbist
============= ======== ============= =========== =============== =======
in_*          core_clk 375 ps input  40% of tck  375 ps          375 ps
out_*         core_clk 515 ps output 55% of tck  515 ps          515 ps
ring ports    ring_clk 3.6 ns        45% of tck  45% of core_clk 3.6 ns
tms, tdi, tdo tck      20 ns         20 ns       20 ns           20 ns
============= ======== ============= =========== =============== =======

The table gives grade 1062. In grade 1200 the ``core_clk`` budgets of
``in_*`` and ``out_*`` are 40% and 55% of its period (section Speed grades).
The slice was closed with every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. The timing models are written without the
driving cell, so the chip's own constraints must drive the slice's inputs.
In the test modes a functional port keeps its share of the clock that times
its registers there.

Clock tree
----------

The chip's clock tree can treat the slice's insertion delay as the latency of
its clock pin. The table gives rev4e in the func mode with its final
parasitics (``make rev4-clock-report``, ``build/rev4/clock_func.txt``). The
port registers are those that the port budgets reach.

======== ====== ========= ====== ====== ====== ========= ========== ======
Clock    Corner Registers First  Mean   Last   Port      Worst from Limit
                          (ps)   (ps)   (ps)   registers mean (ps)  (ps)
======== ====== ========= ====== ====== ====== ========= ========== ======
core_clk SS     8,667     295.7  307.8  320.8  91        11.8       47.1
core_clk FF     8,667     168.2  178.2  187.7  91        9.2        47.1
ring_clk SS     408       159.8  164.7  169.3  18        4.6        400
ring_clk FF     408       93.0   97.3   99.3   18        1.5        400
tck      SS     80        356.1  357.5  361.3  22        1.1        2,000
tck      FF     80        207.3  208.7  210.4  22        1.0        2,000
======== ====== ========= ====== ====== ====== ========= ========== ======

The limit is 5% of the period. The sign-off clock check of the same layout
reads 11.0 ps for the ``core_clk`` port registers at SS (so_rev4efin). The 12
memories' clock pins see 311.3 ps at SS and 177.2 ps at FF on average.

The tree of compact7 (``make compact-clock-report``,
``build/compact/clock_func.txt``) arrives later than rev4e's, by 7.4 ps at
SS and 0.4 ps at FF on the mean ``core_clk`` insertion. Sign-off's clock
check reads 6.7 ps for its ``core_clk`` port registers at SS
(so_compact7fin).

======== ====== ========= ====== ====== ====== ========= ==========
Clock    Corner Registers First  Mean   Last   Port      Worst from
                          (ps)   (ps)   (ps)   registers mean (ps)
======== ====== ========= ====== ====== ====== ========= ==========
core_clk SS     8,667     301.9  315.2  327.5  91        6.4
core_clk FF     8,667     168.0  178.6  186.5  91        3.6
ring_clk SS     408       174.0  181.2  183.7  18        6.1
ring_clk FF     408       96.4   106.9  109.4  18        8.2
tck      SS     80        323.3  324.2  327.1  22        0.6
tck      FF     80        188.9  189.7  192.1  22        0.8
======== ====== ========= ====== ====== ====== ========= ==========

The same report for grade3 (``make grade-clock-report``,
``build/grade1200/clock_func.txt``) is given in section Speed grades.

Power
-----

The figures are at the typical corner with the final parasitics of rev4e
and rest on the memories' typical-only views, so they are estimates. The
cell figures come from the own power check on rev4e, with the activity of the
bench's workload, partial (8 of 16 antennas flagged) and idle runs
(``build/own/rev4/power/``). The memories are carried at the loads that the
specification states for the drop (1.0, 1.6 and 2.0 mW for each 256x64,
256x128 and 64x256 memory accessed every cycle, 17.0 mW in all) in every
row, since their clock pins stay on the always-on branch.

============ ============= ============= ============= ==============
Load         Cells (mW)    Memories (mW) Slice (mW)    Twelve (mW)
============ ============= ============= ============= ==============
full         31.27         17.0          48.3          579
partial      13.89         17.0          30.9          371
idle         1.80          17.0          18.8          226
============ ============= ============= ============= ==============

Of the cell power at full load the clock tree draws 4.92 mW, the registers
14.87 mW and the logic 11.48 mW, and the always-on branch of the tree draws
0.77 mW at every load (``build/own/rev4/power/breakdown.rst``).

The sign-off power check of rev4e reads 79.501 mW at full load
(so_rev4efin), of which its model of the memories, from their typical views,
gives 53.1 mW and the cells 26.4 mW. That is 954 mW for twelve slices.
Sections Compact layout and Speed grades give the same check for compact7
and grade3. The chip's supply should be sized for the larger memory figure
until the memories have views of their own.

Supply drop
-----------

The specification allows a static drop of 3% at 1.25 times full load and
holds the slice to 2.4% at full load, since the drop scales with current.
The slice's figure is measured with ideal bumps, at the 144 feed points under
its pads, by the sign-off drop check at a supply of 0.7 V. The drop of the
chip's bumps, package and grid adds to it, so the chip has what the slice
leaves of the 3%.

====== ================= ==================== ============ ===================
Rail   Full load (rev4e) 1.25 x full load     Allowed      Left for the chip
====== ================= ==================== ============ ===================
VSS    1.57% (11.0 mV)   1.96% (13.7 mV)      3% (21 mV)   1.04% (7.3 mV)
VDD    1.17% (8.2 mV)    1.46% (10.3 mV)      3% (21 mV)   1.54% (10.7 mV)
====== ================= ==================== ============ ===================

These figures are those of so_rev4efin. The compact layout has the same
bump rows and 8 bumps a rail in a narrower outline. Its drop by the same
check (so_compact7fin) leaves the chip:

====== ==================== ==================== ============ ===================
Rail   Full load (compact7) 1.25 x full load     Allowed      Left for the chip
====== ==================== ==================== ============ ===================
VDD    1.39% (9.8 mV)       1.74% (12.2 mV)      3% (21 mV)   1.26% (8.8 mV)
VSS    1.30% (9.1 mV)       1.62% (11.4 mV)      3% (21 mV)   1.38% (9.6 mV)
====== ==================== ==================== ============ ===================

A chip of grade 1062 that may take either layout budgets the smaller share of
each rail: 1.04% on VSS (rev4e) and 1.26% on VDD (compact7). A chip that may
also take grade 1200 budgets 0.75% on VSS (grade3, section Speed grades).

In every layout the worst VSS point lies in the pin channel between the
first two filter memories, which stand at the north edge. The worst VDD
point lies in the channel between the third and fourth filter memories in
rev4e (at 65.0, 163.4 um). In compact7 and grade3 it lies in the same
channel as the worst VSS point, at its lower end in compact7 (18.4, 138.0 um)
and at the north edge in grade3 (18.2, 179.0 um).
The figures rest on the memories' typical-only views and stated loads and
are estimates.

Hand-off views
--------------

Each layout that the chip takes has its views in a folder of its own, and
its GDS, netlist and parasitics in its build folder. Release 1.0's views
stay in ``views/`` as the frozen reference.

========= ==================== ============================== ================
Layout    Views                GDS, netlist, parasitics       Built by
========= ==================== ============================== ================
rev4e     ``views/rev4/``      ``build/rev4/6_final.*``       ``make rev4``
compact7  ``views/compact/``   ``build/compact/6_final.*``    ``make compact``
grade3    ``views/1200/``      ``build/grade1200/6_final.*``  ``make grade``
run14     ``views/``           ``build/flow/6_final.*``       ``make gds``
========= ==================== ============================== ================

``make rev4-views``, ``make compact-views``, ``make grade-views`` and ``make
views`` write the views into the build folder, and sign-off compares the
committed copies with them. Every folder holds the same files:

============================ ==============================================
View                         Content
============================ ==============================================
``dassie_corr.lef``          abstract: outline and pins, the supply pins
                             being the M9 straps under each bump pad, M9
                             blocked elsewhere
``dassie_corr_SS.lib``       timing model at SS, func mode, final
                             parasitics
``dassie_corr_FF.lib``       timing model at FF, func mode, final
                             parasitics
``dassie_corr_<mode>.sdc``   constraints of func, shift, capture and
                             mbist, written out flat
``dassie_corr_power.txt``    power at full load, typical corner
============================ ==============================================

The memories have a typical view only. Both timing models therefore time the
paths into and out of the memories with that view, derated by 10%, and the
power, the memories' stated loads and the supply drop rest on it as well.
These figures are estimates. Paths between the ports and the registers that
face them touch no memory.
