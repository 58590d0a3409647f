dassie-corr integration notes
=============================

The chip holds twelve instances of ``dassie_corr``, each placed unchanged, with
ports of its own for the sample streams, the register ring, the test access
port, clocks and resets. The slices are joined only by the register ring and,
where the chip chains them, by the TAP. Figures name the run that made them.
Those that rest on the memories' typical-only views are estimates.

Revision
--------

In grade 1062 the chip takes revision 3, a full mask set of its own: in
release 1.0's outline (rev3) for a row at a 250 um pitch, or in the compact
outline (compact4) for a row at a 200 um pitch (section Compact layout). In
grade 1200 it takes revision 1 (grade1), which has no spare cells.
Revision 3 is revision 2 cycle for cycle at every port, with IDCODE
0x3DA55001 and less power at partial load, and revision 2 differs from
revision 1 only at the ring's STATUS bit 3 and in the IDCODE version field
(the dassie-corr specification, sections Spare cells, Revision 2 and
Revision 3). The spare-cell layout carries revision 1's function.

============ ============ ========== ============== ===========================
Layout       Grade        Function   IDCODE         Views
============ ============ ========== ============== ===========================
run14        1062         release    0x0DA55001     ``views/``
                          1.0
eco1         1062         revision 1 0x1DA55001     ``views/eco1/``
spares1      1062         revision 1 0x1DA55001     ``views/spares/``
rev2         1062         revision 2 0x2DA55001     ``views/rev2/``
rev3         1062         revision 3 0x3DA55001     ``views/rev3/``
compact4     1062         revision 3 0x3DA55001     ``views/compact/``
grade1       1200         revision 1 0x1DA55001     ``views/1200/``
============ ============ ========== ============== ===========================

Masks
~~~~~

The mask set that the chip tapes out for grade 1062 is revision 3's, laid
out anew from its own RTL in release 1.0's outline, pins, pin order and bump
rails. Nothing changes for the chip: the abstract is byte for byte release
1.0's, the constraints of every mode are the same files, and the bump pads
and their M8 and M9 rails equal release 1.0's (the own bump-rail check on
rev3). Its 681 spare cells stand in 61 groups, placed by the flow as fixed
cells on a 9 by 8 grid of 23.9 by 22.4 um. Every group holds a scan flop,
INVx1, NAND2x1, NOR2x1 and the tie cells, and 35 groups also hold AOI21x1,
XOR2x1, BUFx2, OAI21x1, XNOR2x1, BUFx4, AO22x1, HB1xp67 and INVx3, so that
every register lies within 16.8 um of a group and within 24.6 um of every
type (``build/rev3/spare_reach.txt``). ``build/rev3/spare_cells.txt``
lists them. The spares and their tie nets are marked dont_touch in the
layout database, and a metal-only change lifts that mark before it rewires
one.

Revision 2's masks
~~~~~~~~~~~~~~~~~~

The mask set before revision 3 was spares1's: revision
1's routed layout with 549 spare cells in 61 groups placed into its free
sites and their tie nets routed, every other shape as in eco1. Revision 2
is made on it with metal alone, so the base layers (wells, implants,
diffusion, poly and the cells' own M1) and every layer from V5 up stay
spares1's. Only its changed nets were routed again, 38 of them, on M2 to M5.
These are the masks it replaces (rev2, ``scripts/layer_changes.py``
between the two final layouts, shapes of signal wiring):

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

M5 and V4 change because every net of the ring node's ``in_data[2]``, which
the change must read, has wire on M5, so the changed nets were routed up to
M5, and the router used it for other changed nets as well. A later
metal-only change on the same base
can use the 533 spares that revision 2 left (``build/rev2/spare_cells.txt``
lists them).

Ring and TAP
~~~~~~~~~~~~

=================== ==========================================================
Item                Revision 2 against revision 1
=================== ==========================================================
ports, pins,        none: the abstract is byte for byte release 1.0's, and
outline, rails      the constraints of every mode are the same files
register ring       STATUS bit 3 is 1 while the ring node sees memory test
                    running; bits [15:4] stay 0, and the ID register still
                    reads 0xDA55
TAP                 IDCODE 0x2DA55001; scan chains as revision 1's (9,053
                    flops, 1,131 or 1,132 a chain); the 61 spare flops stand
                    outside the chains
=================== ==========================================================

A ring host cannot tell the revisions apart on the ring while no memory
test runs. It learns the revision from IDCODE through the TAP, or from the
chip's own record of the slices it carries, and treats STATUS bit 3 as
unknown unless the version field is 2 or more. On a refused transfer it reads STATUS
once more: bit 3 set means memory test, bit 2 set means a core reset, and
neither means that the cause has passed (the dassie-corr interface, section
Registers).

Speed grades
------------

The chip takes one of two speed grades, by the width of its coarse band:
revision 3 in grade 1062, and revision 1 in grade 1200. Both stand in the same place with the same abstract, bump pads and
rails, so the chip's floorplan, bump map and ring routing serve either.

=============== ================= ================= =========================
Coarse band     Grade             Core clock        Views
=============== ================= ================= =========================
33.2 MHz        1062 (rev3)       1.0625 GHz        ``views/rev3/``
37.5 MHz        1200 (grade1)     1.2 GHz           ``views/1200/``
=============== ================= ================= =========================

Grade 1200 is a layout of its own, synthesized and placed at 833 ps, so its
cells and timing arcs differ from revision 1's, while its function, its
registers, its scan lengths (9,053 flops in chains of 1,131 or 1,132) and
its IDCODE (0x1DA55001) do not. It reads a different IDCODE from grade
1062's revision 3 (0x3DA55001). The abstract's pins equal revision 1's, and an own check
(``scripts/bump_rails.py``) finds its M8 and M9 rails, their vias and its
supply pins equal to release 1.0's, shape for shape.

At the ports the grade differs as follows. The port budgets shrink with the
period (``in_*`` 333 ps, ``out_*`` 458 ps). The worst arcs of the two timing
models (grade 1200 against revision 1, the largest entry of each table):

================================ ================== ==================
Arc                              SS                 FF
================================ ================== ==================
``in_valid`` setup to core_clk   -46.9 ps           -26.3 ps
``in_valid`` hold                +44.0 ps (244.8)   +23.2 ps (141.2)
``in_start`` hold                +16.4 ps           +11.2 ps
``in_data`` setup, hold          -5.7 to +9.9 ps    -5.5 to +7.1 ps
``out_*`` clock to output        -18.2 to +17.4 ps  -8.5 to +10.1 ps
ring ports                       -19.0 to +19.4 ps  -10.6 to +10.8 ps
``tdi`` to core_clk (capture)    +68.7 ps setup     +34.6 ps setup
``tdo`` clock to output          -14.1 ps           -3.3 ps
core_clk insertion (max)         +7.4 ps            -2.0 ps
================================ ================== ==================

``in_valid`` and ``in_start`` reach their flops sooner in the grade, so they
need up to 44 ps more hold at SS and 23 ps more at FF after the clock at the
slice's pin (absolute values in parentheses). The chip's input stage must
hold them that long, or its own hold repair must see the grade's model.

The grade's tree, from ``make clock-report`` on grade1 in func mode:

======== ====== ========= ====== ====== ====== ========= ==========
Clock    Corner Registers First  Mean   Last   Port      Worst from
                          (ps)   (ps)   (ps)   registers mean (ps)
======== ====== ========= ====== ====== ====== ========= ==========
core_clk SS     8,643     291.9  303.3  319.5  91        9.4
core_clk FF     8,643     164.9  175.2  182.9  91        5.0
ring_clk SS     423       166.0  171.1  173.6  18        3.0
ring_clk FF     423       97.2   101.6  103.9  18        4.4
tck      SS     80        329.4  331.9  332.7  22        0.8
tck      FF     80        192.0  193.6  194.5  22        0.8
======== ====== ========= ====== ====== ====== ========= ==========

Its mean insertion is within 6 ps of release 1.0's (run14, section Clock
tree) at both corners.

Power per slice at 1.2 GHz, at TT with grade1's parasitics and the bench's
activity at 833 ps, with the memories at the grade's loads (1.13, 1.81 and
2.26 mW per memory, 19.22 mW in all); estimates:

============ ============= ============= ============= ==============
Load         Cells (mW)    Memories (mW) Slice (mW)    Twelve (mW)
============ ============= ============= ============= ==============
full         37.17         19.22         56.4          677
partial      17.60         19.22         36.8          442
idle         2.31          19.22         21.5          258
============ ============= ============= ============= ==============

The sign-off power check of grade1 reads 91.0 mW at full load with its model
of the memories (g1full), 11.3 mW more than revision 1's 79.8 mW; twelve
slices draw 1,092 mW by that figure. Its drop check, at the 144 feed points
with the memories at the grade's loads:

====== ================== ==================== ============ ==================
Rail   Full load (grade1) 1.25 x full load     Allowed      Left for the chip
====== ================== ==================== ============ ==================
VSS    1.75% (12.2 mV)    2.18% (15.3 mV)      3% (21 mV)   0.82% (5.7 mV)
VDD    1.15% (8.0 mV)     1.43% (10.0 mV)      3% (21 mV)   1.57% (11.0 mV)
====== ================== ==================== ============ ==================

The chip's supply and its share of the drop must be sized for the grade it
takes. Grade 1200 draws about 14% more than revision 1 at full load, and its
drop is 12 to 14% higher at every memory. Its worst point is lower only
because revision 1's lies on a local peak, at the end of the two top VSS
rails between the first two filter memories, where release 1.0's placement
put 45 cells (runs/grade1200.rst, section Supply drop). The share left for
the chip holds for the grade's layout as signed off, but does not come from
a lighter load.

Placement
---------

Pads and rails
~~~~~~~~~~~~~~

The slice is 215.136 x 179.280 um and is fed through 16 bumps on a 50 um grid
centred on the outline. Each bump lands on a 16 um square over M9, crossed by
three M9 straps of its own rail, which are the abstract's supply pins. The
bump's pad and its V9 cuts are the chip's. Counting columns ``i``
from the west and rows ``j`` from the south, the pad at column ``i`` and row
``j`` stands at x = 32.568 + 50i um and y = 14.640 + 50j um from the origin,
and is VSS where ``i + j`` is even and VDD where it is odd (the dassie-corr
specification, section Power grid). The chip's bumps continue the same
pattern, so a slice may stand wherever each of its pads meets a bump of its
own rail.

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
``make twelve`` checks the reference arrangement against the hand-off abstract
(``LEF=`` names another) and then shows the check failing on a slice moved 25
um off the grid, on twelve upright slices, on overlapping slices and on
abstracts that lack a rail or the ring pins. The abstract of run7,
with the earlier bump pattern and ring ports, fails both the bump and the
ring check.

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

The compact layout (compact4) is revision 3 laid out anew in an outline of
168.048 x 179.280 um. It keeps the 4 x 4 bump field, release 1.0's ports and
pin order, and every west and east pin at release 1.0's layer and height,
so a chip that takes it keeps its routes and ring links at the same heights.
Its twelve slices stand upright in one row at a 200 um pitch, 2,368.048 um
in all against 2,965.136 um, and every chip bump in the row lands on a
slice.

=================== ============================ ============================
Item                rev3                         compact4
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
=================== ============================ ============================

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
(section Checking a placement). The compact layout's views are those of
the table in section Hand-off views, in ``views/compact/``, and its GDS,
netlist and parasitics are ``build/compact/6_final.*``.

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
from the output registers of one slice to the port registers of the next,
over about 35 um of wire, and the chip times it with the two slices' timing
models rather than by adding the budgets. Hold is the tighter side. In the
run14 model at FF, ``ring_out_*`` changes no earlier than 164.7 ps after the
``ring_clk`` edge at the slice's pin and ``ring_in_*`` needs up to 57.1 ps of
hold, so the ``ring_clk`` arrivals at two neighbours must stay within about
107 ps of each other, less the wire's delay. In the revision 1 model (eco1)
``ring_out_*`` changes about 2 ps later and the hold of ``ring_in_*`` is
within 1 ps of run14's, so the window is about 2 ps wider.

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
IDCODE       32 bits, 0x3DA55001       384 bits
BYPASS       1 bit                     12 bits
TESTCTRL     4 bits                    48 bits
MBIST_STATUS 13 bits                   156 bits
SCAN         9,053 bits (eco1)         108,636 bits (eco1)
CHAIN        1,131 or 1,132 (eco1)     by TESTCTRL of each slice
============ ========================= =============================

The IDCODE is grade 1062's revision 3; grade 1200 reads 0x1DA55001. The
scan figures hold for eco1, spares1 (whose 61 spare flops stand outside the
chains), rev2 and grade1 alike. Revision 3 has 9,058 bits under SCAN, in
chains of 1,132 or 1,133, and its 61 spare flops stand outside them.

To reach one slice the others are put in BYPASS, which adds one bit each to
its data register. The scan lengths are those of the revision 1 layout
(eco1); release 1.0 (run14) has 9,004 bits in chains of 1,125 or 1,126.

``tdo`` leaves the slice from a register that loads on the rising edge of
``tck``, half a cycle ahead of the falling edge on which IEEE 1149.1 changes
TDO, so the chip's TAP pin must retime it onto the falling edge. Inside the
chain each link from ``tdo`` to the next ``tdi`` is timed from rising edge to
rising edge. In the run14 and eco1 models at FF, ``tdo`` changes no earlier than 248.0 ps
after the ``tck`` edge and ``tdi`` needs up to 132.3 ps of hold, so the
``tck`` arrivals at two slices joined in the chain must stay within about
115 ps of each other, less the wire's delay.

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

The slice was closed with the uncertainty in the table, so the jitter of
each clock at the clock pin must stay within it. Each domain has an active-low
reset, asserted asynchronously.

========== ======== ===========================================================
Reset      Clock    Release
========== ======== ===========================================================
core_rst_n core_clk synchronized in the slice by two stages, core_clk running
ring_rst_n ring_clk synchronized in the slice by two stages, ring_clk running
trst_n     tck      with ``tms`` held high
========== ======== ===========================================================

``core_clk`` and ``ring_clk`` must run while their resets are asserted,
because every flop but the synchronizers and the TAP clears synchronously.
The path from each reset pin to its synchronizer is held to 941 ps inside the
slice. The effect of each reset is given in the dassie-corr interface, section
Resets.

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

The slice was closed with every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. The timing models are written without the
driving cell, so the chip's own constraints must drive the slice's inputs.
In the test modes a functional port keeps its share of the clock that times
its registers there.

Clock tree
----------

The chip's clock tree can treat the slice's insertion delay as the latency of
its clock pin. The table gives run14 in the func mode with its final
parasitics (``make clock-report``). The port registers are those that the
port budgets reach.

======== ====== ========= ====== ====== ====== ========= ========== ======
Clock    Corner Registers First  Mean   Last   Port      Worst from Limit
                          (ps)   (ps)   (ps)   registers mean (ps)  (ps)
======== ====== ========= ====== ====== ====== ========= ========== ======
core_clk SS     8,610     289.7  300.0  319.6  91        9.0        47.1
core_clk FF     8,610     159.1  170.1  183.2  91        8.7        47.1
ring_clk SS     407       161.6  167.3  170.9  18        5.6        400
ring_clk FF     407       94.7   99.5   101.5  18        4.8        400
tck      SS     80        321.0  322.9  325.0  22        1.3        2,000
tck      FF     80        187.4  189.3  190.9  22        1.9        2,000
======== ====== ========= ====== ====== ====== ========= ========== ======

The limit is 5% of the period. The sign-off clock check of the same layout
reads 7.9 ps for the ``core_clk`` port registers at SS. The 12 memories'
clock pins see 300.2 ps at SS and 166.8 ps at FF on average.

Power
-----

The figures are at the typical corner with the final parasitics of run14
and rest on the memories' typical-only views, so they are estimates. The
cell figures come from the power ratio check, with the activity of the
bench's workload, partial (8 of 16 antennas flagged) and idle runs. The
memories are carried at the loads that the specification states for the
drop (1.0, 1.6 and 2.0 mW for each 256x64, 256x128 and 64x256 memory
accessed every cycle, 17.0 mW in all) in every row, since their clock pins
stay on the always-on branch.

============ ============= ============= ============= ==============
Load         Cells (mW)    Memories (mW) Slice (mW)    Twelve (mW)
============ ============= ============= ============= ==============
full         31.41         17.0          48.4          581
partial      14.72         17.0          31.7          381
idle         1.92          17.0          18.9          227
============ ============= ============= ============= ==============

The sign-off power check of run14 reads 79.7 mW at full load, of which its
model of the memories, from their typical views, gives 53.1 mW and the cells
26.6 mW. That is 956 mW for twelve slices. The chip's supply should be sized
for the larger memory figure until the memories have views of their own.

Supply drop
-----------

The specification allows a static drop of 3% at 1.25 times full load and
holds the slice to 2.4% at full load, since the drop scales with current.
The slice's figure is measured with ideal bumps, at the 144 feed points under
its pads, by the sign-off drop check of run14 at a supply of 0.7 V. The drop
of the chip's bumps, package and grid adds to it, so the chip has what the
slice leaves of the 3%.

====== ================= ==================== ============ ===================
Rail   Full load (run14) 1.25 x full load     Allowed      Left for the chip
====== ================= ==================== ============ ===================
VSS    1.86% (13.0 mV)   2.33% (16.3 mV)      3% (21 mV)   0.67% (4.7 mV)
VDD    1.23% (8.6 mV)    1.54% (10.8 mV)      3% (21 mV)   1.46% (10.2 mV)
====== ================= ==================== ============ ===================

The compact layout has the same bump rows and 8 bumps a rail in a narrower
outline. Its drop by the same check (so_compact4rec) leaves the chip:

====== ==================== ==================== ============ ===================
Rail   Full load (compact4) 1.25 x full load     Allowed      Left for the chip
====== ==================== ==================== ============ ===================
VDD    1.51% (10.6 mV)      1.89% (13.2 mV)      3% (21 mV)   1.11% (7.8 mV)
VSS    1.25% (8.8 mV)       1.56% (10.9 mV)      3% (21 mV)   1.44% (10.1 mV)
====== ==================== ==================== ============ ===================

A chip that takes both layouts budgets the smaller share of each rail: 0.67%
on VSS (run14) and 1.11% on VDD (compact4).

The worst point of each rail lies in the pin channel between the first two
filter memories at the north edge (runs/drop_vss.png, runs/drop_vdd.png).
The figures rest on the memories' typical-only views and stated loads and
are estimates.

Hand-off views
--------------

======================== ================================ =======================
View                     Where                            Content
======================== ================================ =======================
abstract                 ``views/dassie_corr.lef``        outline and pins, the
                                                          supply pins being the
                                                          M9 straps under each
                                                          bump pad, M9 blocked
                                                          elsewhere
timing model, SS         ``views/dassie_corr_SS.lib``     func mode, final
                                                          parasitics
timing model, FF         ``views/dassie_corr_FF.lib``     func mode, final
                                                          parasitics
constraints              ``views/dassie_corr_<mode>.sdc`` func, shift, capture
                                                          and mbist, written out
                                                          flat
power                    ``views/dassie_corr_power.txt``  full load, typical
                                                          corner
GDS, netlist, parasitics build folder (``6_final.gds``,   build outputs, which
                         ``6_final.v``,                   ``make views`` builds
                         ``6_final.spef``)                first
======================== ================================ =======================

The memories have a typical view only. Both timing models therefore time the
paths into and out of the memories with that view, derated by 10%, and the
power, the memories' stated loads and the supply drop rest on it as well.
These figures are estimates. Paths between the ports and the registers that
face them touch no memory.
