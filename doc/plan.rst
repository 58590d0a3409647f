dassie-corr specification
=========================

dassie-corr is one slice of the station correlator ASIC. It takes one 33.2 MHz
coarse band of all 32 signal paths of a 16-antenna, dual-polarized station,
splits every path into 32 channels, applies a per-path, per-channel complex
weight, and forms the 544 correlation products of every channel over 16
spectra. Twelve identical slices cover the chip's band. The slice is one
hardened level, ``dassie_corr``, laid out flat in ASAP7 with 12 SRAM macros,
and is placed twelve times unchanged.

Rates and sizes
---------------

The core clock ``core_clk`` runs at 1.0625 GHz (941 ps). The input carries one
complex sample per cycle, interleaved by path, so each path arrives at
33.2 MS/s.

=============================== ==============================================
Quantity                        Value
=============================== ==============================================
Signal paths                    32, path = 2 x antenna + polarization
Block                           32 time samples of all 32 paths, 1,024 samples
Channels per path               32
Spectrum                        one block after filtering and transform
Frame                           16 spectra, 16,384 cycles at full rate
Products per channel            544: 136 antenna pairs with autos, 4 each
CMAC cells, ``N_CMAC``          17 (accepted range 9 to 17)
Dumps per frame                 17,408, sent as 8,704 output words
Dumps per 1,000 cycles          1,062.5 at full load
=============================== ==============================================

Data formats
------------

All samples are two's complement.

============================= ========== =====================================
Signal                        Bits       Layout
============================= ========== =====================================
Input sample ``in_data``      8 + 8      [7:0] real, [15:8] imaginary
Block memory word             64         4 samples, path 4g+j at [16j+15:16j]
Filter output                 12 + 12    real, imaginary
Transform output              16 + 16    real, imaginary
Weight                        16 + 16    [15:0] real, [31:16] imaginary
Weight memory word            128        4 weights, lane j at [32j+31:32j]
Requantized sample            4 + 4      [3:0] real, [7:4] imaginary, -7..+7
Frame store word              128        4 paths x 4 channels, see below
Operand word                  256        32 paths, path p at [8p+7:8p]
Dump                          13 + 13    [12:0] real, [25:13] imaginary
Output word ``out_data``      64         see the dassie-corr interface, section Dump output
============================= ========== =====================================

Rounding is round-half-up in every place: a value ``v`` shifted right by
``s`` bits becomes ``(v + 2**(s-1)) >> s`` with an arithmetic shift.
Saturation clips to the signed range of the stated width, or to -7..+7 for
the requantized sample.

Input stage
-----------

``in_stage`` registers ``in_valid``, ``in_start`` and ``in_data`` at the west
edge. Samples arrive time-major, path-minor: the k-th valid sample of a block
is path ``k mod 32`` at time ``k div 32``. ``in_start`` marks the first sample
of a block (path 0, time 0). There is no backpressure.

The alignment rules, with the history blocks and the first spectrum after a
reset or realignment, are given in the dassie-corr interface, section
Alignment.

Packing and block memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four consecutive samples (paths 4g to 4g+3 at one time n) are packed into one
64-bit word and written to the block memory being filled, at address
``{n[4:0], g[2:0]}``. Five block memories (``fakeram_256x64``) form a ring:
block b is written into memory ``b mod 5``, where b counts every block since
the first alignment, skipped and history blocks included. The write of the
last word of a block completes the block; in the next cycle the stage raises
``blk_done`` for one cycle with the block's memory index, its kind (history,
skipped or spectrum), its spectrum index and the frame's flag word.

Flag latch
~~~~~~~~~~

The flag word (``FLAGS``, one bit per antenna, 1 = flagged) written through the
ring reaches the core's flag register. The input stage copies it into the
frame flag latch at the first sample of spectrum 0 of each frame, and the
latched word stays with every spectrum of that frame. After a reset the latch
and the flag register read zero (all antennas live). A flag change in mid-frame
therefore acts from the next frame only. Path p is flagged when antenna
``p >> 1`` is flagged.

Polyphase filter
----------------

Coefficients
~~~~~~~~~~~~

The prototype filter has 128 taps, ``h[i] = round(2047 * w[i] / max(w))`` with
``w[i] = sinc((i - 63.5) / 32) * (0.54 - 0.46 cos(2 pi i / 127))`` and
``sinc(x) = sin(pi x) / (pi x)``. The coefficients are 12-bit signed and
symmetric. ``model/coefficients.py`` generates them and writes the table that
the RTL includes.

Filter
~~~~~~

For spectrum block b, path p and time n, with ``x_k`` the sample of block
``b - k``::

    acc = sum over k = 0..3 of h[n + 32(3 - k)] * x_k[p][n]      (real and imaginary alike)
    y   = saturate12((acc + 64) >> 7)

The oldest block takes the prototype's first quarter, so the 128 samples meet
the prototype in time order. This holds from revisions 4 and 5 on; release 1.0
and revisions 1 to 3 take ``h[n + 32k]`` (section Revisions 4 and 5).

The filter runs in a window of 1,024 cycles that starts one cycle after
``blk_done`` of a spectrum block (cycle ``ws``). The window has 32 slots of 32
cycles. If L paths of the frame are live, the filter leaves the first 32 - L
slots empty and runs the live paths in ascending order in the last L slots,
so the last live path always ends with the window. In slot j it reads the four
memories of blocks b to b-3 at address ``{n, p[4:2]}`` in cycle
``ws + 32j + n`` for n = 0..31 and keeps lane ``p[1:0]`` of each word. A path
starts no earlier than it would with no flags, so no write downstream moves
earlier when antennas are flagged.

The filter's output stream starts each path with a start-of-path marker
``PFB_LAT`` = 8 cycles after the slot's first read, and carries the tag
``{frame flags[15:0], spectrum[3:0], path[4:0]}`` with that marker. At
``ws + 1024`` the filter raises ``win_end`` with the spectrum index and the
frame's flags, also when every path is flagged.

Timing margin
~~~~~~~~~~~~~

The filter must start within 4 cycles of the block's completion. With
continuous input and the window starting one cycle after ``blk_done``,
block b+2 first writes the memory of block b-3 in cycle ``ws + 1026``, and
writes it every fourth cycle from then on. The
filter's last read of that memory is in cycle ``ws + 1023``, so a later start
would either collide on the single port or read a sample of a newer block.
Gaps in ``in_valid`` only delay ``blk_done``, and with it the window. A
window never overlaps the previous one, because a block takes at least 1,024
cycles to arrive.

FFT
---

``fft32`` is a 32-point radix-2^2 single-path delay feedback pipeline. It takes
the 32 filtered samples of one path in natural order and gives the 32
channels in bit-reversed order: output position m carries channel
``bitrev5(m)``. Each stage restarts its position counter at the start-of-path
marker and passes the marker, the valid bit and the tag along with its data,
so paths may follow each other with any gap. The output start-of-path marker
comes ``FFT_LAT`` = 40 cycles after the input one.

The arithmetic is exactly this, on unbounded integers (``model/fixed.py``
holds the same steps)::

    stage 1 (span 16):  for i in 0..15:  a = x[i] + x[i+16];  b = x[i] - x[i+16]
    stage 2 (span 8):   in each half, multiply positions 24..31 by -j, then
                        butterflies (i, i+8)
    twiddle 1:          position m = 16 k1 + 8 k2 + n3 times W32^(n3 (k1 + 2 k2))
    stage 3 (span 4):   butterflies (i, i+4) in each group of 8
    stage 4 (span 2):   multiply positions 6 and 7 of each group of 8 by -j,
                        then butterflies (i, i+2) in each group of 4
    twiddle 2:          position 8 g + 4 k1 + 2 k2 + n3 times W8^(n3 (k1 + 2 k2))
    stage 5 (span 1):   butterflies (i, i+1)
    output:             saturate16((v + 1) >> 1), real and imaginary alike

A butterfly (i, i+s) gives ``a + b`` at i and ``a - b`` at i+s. Multiplying
by -j maps (re, im) to (im, -re). A twiddle ``W = exp(-2 pi j e / N)`` is
applied as ``c = round(cos(2 pi e / N) * 2**14)``, ``s = round(sin(2 pi e /
N) * 2**14)``, ``re' = (re c + im s + 2**13) >> 14``,
``im' = (im c - re s + 2**13) >> 14``. A twiddle of exponent 0 is skipped; all
others, trivial or not, go through this formula, which is exact for the
trivial ones. Internal widths must hold every value that 12-bit inputs can
reach, so nothing wraps.

Rotator
-------

The weight memory (``fakeram_256x128``) holds 1,024 weights, four to a word, at
address ``{path[4:0], cg[2:0]}``. Lane j of the word serves output position
``m = 4 cg + j``. For each sample the rotator forms::

    pr = X.re W.re - X.im W.im;   pi = X.re W.im + X.im W.re
    out.re = clip7((pr + 2**21) >> 22);   out.im = clip7((pi + 2**21) >> 22)

A weight of 2**14 (1.0) therefore maps a transform output of 256 to one
output step. In revision 1 the rotator also counts the samples that
``clip7`` clips in either part: a flag flop registers the compare of each
valid sample, and a 16-bit counter, saturating at 0xFFFF and cleared only by
the core reset, adds it one cycle later. Flag and counter are on the front
branch beside the requantizer. The ring node reads the count as CLIPPED
(see Revision 1). The output stream keeps the tag and start-of-path marker, with
``ROT_LAT`` = 8 cycles from input marker to output marker.

While samples stream, the rotator reads the weight memory once every fourth
cycle, one word per channel group. Ring transfers use the other cycles; with
no samples every cycle is free. A weight write takes effect from the next
read of its word, so a weight that changes while its path streams may apply
from any channel group onwards; weights are meant to be written between
frames or while the input is idle. The weight memory is not reset.

Corner turn
-----------

Frame store
~~~~~~~~~~~

Four ``fakeram_256x128`` memories hold exactly one frame. Memory m holds path
groups m and m+4 (paths 4m..4m+3 and 4m+16..4m+19). A word holds 4 paths x 4
channels of one spectrum: channel position ``i`` (``m = 4 cg + i``) and path
``4g + j`` at bits ``[32i + 8j + 7 : 32i + 8j]``.

Within one memory, a frame's word has the write index
``n = {spectrum[3:0], g >= 4, cg[2:0]}``, which is also its order of writing.
Frame F stores word n at physical address ``rotl8(n, 3F mod 8)``. The read side
frees words in the order ``{cg, spectrum, g >= 4}``, and this rotation puts the
n-th word written in frame F+1 exactly where the n-th word freed in frame F
was. The rotation for writes advances by 3 when the read side takes a frame
(see `Windows`_), and a realignment keeps it.

Transpose
~~~~~~~~~

The rotator gives one path at a time. The transpose stage keeps the channels
of the earlier live paths of a path group (at most 3 x 32 x 8 bits). While the
last live path of the group streams, each channel group of 4 positions
completes one word, which is written with zeros in the lanes of flagged paths.
A path group with every path flagged is not written; its stale contents are
never used, because the array flags are a superset of the input flags.

Operand buffers and fill
~~~~~~~~~~~~~~~~~~~~~~~~

Two operand buffers (``fakeram7_64x256``) each hold 4 channels x 16 spectra as
32-path operand words, at address ``{i[1:0], spectrum[3:0]}``. The crossbar
reads one buffer while the other is filled.

A fill copies channel group cg of one frame. It runs spectrum-major: for each
spectrum s and each channel position i = 0..3, it reads all four store memories
at the words (s, g < 4, cg), keeps 128 bits of channel i in staging, reads the
words (s, g >= 4, cg) in the next read cycle, and writes operand word
``{i, s}``. A fill takes 128 read cycles. A store write has priority on its
memory's single port: a fill read cycle in which any of the four memories is
written waits one cycle.

Windows
~~~~~~~

A frame's readout is timed from the ``win_end`` of its spectrum 15: at
``S_F = win_end + FILL_DELAY`` (FILL_DELAY = 60 cycles, when the transpose has
written the last path) the read side takes the frame. It then runs 9 windows
of ``W = window_cycles(N_CMAC)`` cycles (2,048 at 17 cells). Window k starts at
``S_F + k W``. In windows 0..7 the fill of channel group k starts in the
window's first cycle. At the start of windows 1..8 the buffers swap and the
corner turn raises ``win_go`` with channel group k-1 and the array flags, so
the array works on channel group k-1 while channel group k is filled. Window
8 of frame F overlaps window 0 of frame F+1 when the input is continuous.

At ``S_F`` the read side latches the frame's rotation and flag word, and the
write side's rotation advances by 3. The array flags of frame F are the flags
of frame F OR those of frame F-1, so a newly cleared antenna stays flagged at
the array for one frame (after a reset, frame -1 counts as unflagged).

Store order
~~~~~~~~~~~

With continuous input the first write of frame F+1 into memory 0 comes about
90 cycles after the first fill of frame F has read that word for the last
time, and the lead grows through each window. The reference model runs the
store cycle by cycle with these latencies, with write stalls, input gaps and
flags, and reports any word that is written before its last read.

Array
-----

Schedule
~~~~~~~~

Products of a channel are in canonical order: for antenna a = 0..15, for
antenna b = a..15, for (pa, pb) in (0,0), (0,1), (1,0), (1,1), the product of
path ``x = 2a + pa`` with path ``y = 2b + pb``. A product is live when both
antennas are live in the array flags. The crossbar issues the live products
in canonical order, N_CMAC to a batch, cell k taking the k-th product of the
batch. A batch lasts 16 cycles, one spectrum a cycle, and a channel has
``ceil(P / N_CMAC)`` batches for P live products (32 at full load). A channel
with no live product has no batch. Channels of a window are processed in the
order i = 0..3; the array finishes a window's channels before its next
``win_go``.

CMAC cell
~~~~~~~~~

For each spectrum a cell forms ``x * conj(y)``: ``re = x.re y.re + x.im y.im``
and ``im = x.im y.re - x.re y.im``, and accumulates 13 + 13 bits over the 16
spectra of the batch (at most 1,568 in magnitude, so nothing wraps). The sum
is the product's dump.

Each cell has three clock gates on the back branch. The accumulator's opens
for the 16 cycles of the cell's own batches. The operand pipeline's (the two
samples, the four partial products and the two sums) opens three cycles ahead
of it, at the crossbar's stage 1, and closes with it, so that the pipeline
holds still while the branch runs only for the packer's zero words. The dump
register's opens in the cycles that load or shift it. A closed gate is what
holds each of these registers, so none has an enable.

Output order
~~~~~~~~~~~~

A batch's dumps may leave only after the zero words and
dumps ahead of them, so the packer holds back the crossbar: batch j+2 starts
only once the packer has taken every dump of batch j. The packer takes a
dump when it sends it, or when it holds it in its half-word register while
the word's second dump, which belongs to the next batch, is still being
accumulated. At 17 cells the crossbar reads the first operand word of a
window in the ``win_go`` cycle, and a batch's dumps reach the packer within 8
cycles of its last operand read. At full load the packer
never holds the array back. With flags, batches and zero words still fit in
512 cycles per channel: with L live antennas a channel needs at most
``16 ceil(2L(L+1) / 17) + (544 - 2L(L+1)) / 2`` cycles, which peaks at 512
for L = 16.

Reduced array
-------------

With fewer cells a channel takes ``ceil(544 / N_CMAC)`` batches, the window
grows to ``W = 64 ceil(544 / N_CMAC)`` and a frame's readout to 8W cycles. The
input stage then skips ``ceil(8W / 1024) - 16`` blocks ahead of every frame
but the first, so the write side never overtakes the read side, and
throughput falls in proportion: 9 cells skip 15 blocks a frame, 16 cells skip 1.

Clocks, resets and gating
-------------------------

======== =========== ========= =================== ============================
Clock    Port        Period    Setup uncertainty   Clocks
======== =========== ========= =================== ============================
core_clk core_clk    941 ps    28.3 ps             pipeline, macros, BIST
ring_clk ring_clk    8 ns      240 ps              ring node
tck      tck         40 ns     1.2 ns              TAP, all scan flops in shift
======== =========== ========= =================== ============================

The three clocks are asynchronous to each other. Hold uncertainty is 8 ps.

Branches
~~~~~~~~

The core tree starts at ``clock_mux``, which selects the test clock in test
mode. Three clock gates stand beside the root:

========= ====================================================================
Branch    Carries
========= ====================================================================
always-on ``in_stage``, ``clock_ctrl``, reset synchronizers, the core side of
          the ring, the filter's and rotator's control and address paths,
          the corner turn's write addresses and window timing, and the clock
          pins of all 12 macros (selected through ``ce_in``)
front     filter arithmetic, ``fft32``, rotator datapath, transpose stage
back      fill staging, crossbar, dump packer, and three gates per CMAC cell
bist      ``mbist``
========= ====================================================================

The three gates and their enable flops stand within 5 um of the core clock
multiplexer, at the mean location of the core clock's registers. Each gate's
enable is a flop on the always-on branch beside the gate. It
samples the OR of the branch's requests at every rising edge, so a request
that is high in cycle c lets the branch take the edge at the end of cycle
c + 1. The filter requests the front branch from its first read of a window
until ``FRONT_DRAIN`` cycles after its last; the corner turn requests the back
branch from two cycles before each window start until its fill ends, and the
crossbar and packer hold it while they have work. Every gate is forced open
while the core is in reset and in test mode.

At partial load the front units run back to back over the live paths and stop
for the empty slots; the back branch stops once a channel's batches and words
are done. At idle every gate is closed and only the always-on branch runs.
The first valid sample after idle is taken by the always-on input stage.

Modes
-----

======== ================================= ==================================
Mode     Clocks that time logic            Held by case analysis
======== ================================= ==================================
func     core_clk, ring_clk, tck           test mode 0, memory test off
shift    tck through the clock muxes       test mode 1, scan enable 1
capture  core_clk pulses; tck              test mode 1, scan enable 0
mbist    core_clk, ring_clk, tck           test mode 0, memory test on
======== ================================= ==================================

In func and mbist the scan enable is also held at 0, since the TAP raises it
only in Shift-DR under SCAN and CHAIN. Partial load, for the power ratio, is
the bench's partial run, with 8 of the 16 antennas flagged.

Floorplan
---------

The outline is a rectangle, width 1.2 times height, sized so that the
scan-inserted cells, the taps and the 12 memories fill 54% of the core at
the first placement. The memories take 13,645.8 um2; with 6,982 um2 of
scan-inserted cells the outline is 215.136 x 179.280 um (38,570 um2). It is
frozen with the RTL.

================ ============== ===== ===========
Master           Size (um)      Count Area (um2)
================ ============== ===== ===========
fakeram_256x64   16.72 x 42     5     3,511.2
fakeram_256x128  16.72 x 84     5     7,022.4
fakeram7_64x256  33.25 x 46.8   2     3,112.2
================ ============== ===== ===========

================ ================ ================ ======= ===========
Memory           Master           x (um)           Edge    Pins face
================ ================ ================ ======= ===========
P0, P2, P4       fakeram_256x64   0, 41.796,       north   east
                                  83.592
P1, P3           fakeram_256x64   24.84, 66.636    north   west
W                fakeram_256x128  108.432          north   west
C0, C2           fakeram_256x128  0, 41.796        south   east
C1, C3           fakeram_256x128  24.84, 66.636    south   west
O0               fakeram7_64x256  83.592           south   east
O1               fakeram7_64x256  141.156          south   west
================ ================ ================ ======= ===========

Data flows from west to east. The memories stand in one row along the north
edge (block memories P0 to P4, then the weight memory W) and one along the
south edge (frame store C0 to C3, operand buffer O0, a gap of 24.3 um for
the south pins, then operand buffer O1), each touching its edge so that no
short row loses its taps. The operand buffers face each other across the gap.
The fill drives one 256-bit write bus into both, whose bit ``k`` meets the
same M4 track on either side of the gap, and the crossbar's read registers
stand north of the gap. With the gap west of
O0, the fill's 256-bit write bus crossed O0 on M6, the one free horizontal
layer over a memory, and global routing overflowed there. Two 84 um memories never share a column: the tallest pairs, a 256x128
over a 256x64 (126 um) and W over O0 (130.8 um), leave 53 and 48 um of rows.
All memory pins lie on one vertical edge on M4, and neighbouring memories
face a shared pin channel of 8.1 um, which holds the hold buffers of their
inputs (a pair of 256x128 memories has 278 inputs and 256 outputs, and three
buffers an input take about 61 um2 of the 499 um2 of channel). The north row is flipped so that its pins face
the logic.

The logic lies between the rows in the order of the pipeline: input stage and
filter under the block memories, transform and rotator, the transpose and
fill beside the frame store, then the crossbar spine with the CMAC cells on
either side and the dump packer at the east edge. Input registers stand at
the west edge and output registers at the east edge.

======= ============================================ =====
Edge    Pins                                         Layer
======= ============================================ =====
west    in_*, ring_clk, ring_rst_n, ring_in_*        M4
        (ring pins within 0.8 um of mid-height)
east    out_*, ring_out_* (ring pins within 0.8 um   M4
        of mid-height)
south   core_clk, core_rst_n, tck, trst_n, tms, tdi, M5
        tdo
======= ============================================ =====

Power grid
----------

Bumps lie on a 50 um grid centred on the outline, 4 x 4 on this outline, with
VDD and VSS alternating along every row and every column. Counting columns
``i`` from the west and rows ``j`` from the south, from 0, the bump at column
``i`` and row ``j`` stands at x = 32.568 + 50i um and y = 14.640 + 50j um, and
is VSS where ``i + j`` is even and VDD where it is odd. Each rail has 8 bumps.
A point inside the bump field is at most 50 um from a bump of either rail,
a point on the edge about 60 um, and a corner 72.4 um. With the rails in
alternate columns, as before, the strip west of the first VSS column was fed
over 82 um.

Each bump lands on a 16 um square footprint over M9. The bump's pad and its
V9 cuts are the chip's, so the slice draws nothing above M9, and the M9
straps of the bump's rail that cross the footprint are the slice's supply
pins. Sign-off feeds each rail at points along those straps under each
footprint, and nowhere else.

====== ================= ========= ======== =====================================
Layer  Shape             Width     Pitch    Note
====== ================= ========= ======== =====================================
M1, M2 rails             0.018     0.54     on every row
M5     straps            0.12      5.4      VDD and VSS, joined to the memories'
                                            M4 supply bars
M6     straps            0.288     5.4      VDD and VSS
M7     straps            0.544     5.4      VDD and VSS
M8     straps            1.5       5.0      VDD and VSS pairs, 1 um apart
M9     straps            1.5       5.0      VDD and VSS pairs, 1 um apart; the
                                            other rail's straps stop 1 um clear
                                            of each footprint
====== ================= ========= ======== =====================================

The pair pitch of M8 and M9 divides the bump pitch, so every footprint sees
the same pattern. On M9, VSS straps are centred at 1.25 + 5k um and VDD
straps at -1.25 + 5k um from the x of each bump column, and on M8 the same
offsets apply in y from each bump row. Three straps of the bump's own rail
then cross each footprint, and the four straps of the other rail that come
within 1 um of it are cut there, with their vias. Spacing of 1 um is what the
kit asks of M8 and M9 straps this wide, and 2 um is the widest strap that it
allows, so 1.5 um straps at a 5 um pair pitch give each rail 30% of both
layers. M7 cannot be wider than 0.544 um, so it has twice the straps of M6.

The drop is set by how far current must spread sideways from the nearest
bump of its rail, so the layers that spread it are made dense: M8 and M9 as
above, and M7, where signal demand is low (9% of the derated tracks in
run7). M6, where global routing is busiest, keeps a single narrow pair. The
filter memories in the north-west corner draw the most current far from a
bump, and the rail that lacks the north-west bump drops most there. VSS
therefore takes the south-west bump: a drop analysis of run8's placement with
the layer resistances that sign-off uses read 1.77% on VSS that way, against
1.92% on VDD the other way. Signals route on M2 to M7.

The static drop is held to 2.4% at full-load power, which is 3% at 1.25 times
full load, since the drop scales with current. Each memory adds 1.0 mW
(256x64), 1.6 mW (256x128) or 2.0 mW (64x256) as if accessed every cycle.
The slice's figure is measured with ideal bumps. The chip's bumps, package
and grid add to it, so the chip budgets what remains of 3% at 1.25 times full
load after the slice's share, as the integration notes state.

Placement on the chip
~~~~~~~~~~~~~~~~~~~~~

The chip's bumps continue the same pattern, so a slice may stand wherever its
footprints land on bumps of their own rail. Positions are those of the lower
left corner of the placed outline. Upright (R0), a slice may stand ``50m`` um
in x and ``50n`` um in y from another upright slice when ``m + n`` is even.
Mirrored about the x axis (MX) or the y axis (MY), its pattern of rails is
inverted, because the grid has an even number of rows and columns, so the
move from an upright slice needs ``m + n`` odd. Rotated by 180 degrees (R180)
it needs ``m + n`` even. The outline is 215.136 um wide, so two slices side by
side stand at least 250 um apart (``m`` = 5), and are then upright and
mirrored about the x axis in turn. The ring ports stand within 0.8 um of
mid-height on the west and east edges, so that one slice's ``ring_out_*``
faces the next one's ``ring_in_*`` both upright and mirrored about the x
axis, the bus in reverse bit order in the second case. The twelve slices of
the chip therefore stand in a row at a 250 um pitch, alternately R0 and MX.
Under MX the south pins, the clock and the TAP among them, face north. The
integration notes give the details.

Budgets
-------

============================== ==============================================
Item                           Figure
============================== ==============================================
Logic per core stage (SS,      941 - 28 (uncertainty) - 45 (5% derate) - 26
0.63 V, 100 C)                 (clock OCV beyond the shared root) - 90 (scan
                               flop) = about 750 ps
Memory clock to output         218 ps, 240 ps with the 10% derate of a
                               typical-only view, so every memory output is
                               registered before any logic
``in_*`` ports                 375 ps outside leaves about 500 ps, so each
                               input goes straight to a flop
``out_*`` ports                515 ps outside leaves about 350 ps, so each
                               output comes straight from a flop
Port registers                 within 5% of the period of the mean clock
                               arrival
SLVT cells                     at most 35%
Idle and partial-load cell     at most 15% and 50% of full load
power
Array throughput               17 dumps every 16 cycles, 1,062.5 per 1,000
Frame store lead               90 cycles at 17 cells (reference model)
============================== ==============================================

The register ring, the test access port, the ports and the effect of each
reset are given in the dassie-corr interface.

Revision 1
----------

Revision 1 adds the clip count CLIPPED (ring address 0x04) and sets the
IDCODE version field to 1. The interface document gives what the host sees.
It is made as a functional ECO on the routed layout of release 1.0, whose RTL
and scripts stay as they are, so that the release can still be rebuilt.

============== ==============================================================
Unit           Change
============== ==============================================================
rotator        clip flag and 16-bit saturating counter on the front branch,
               beside the requantizer (17 flops)
ring node      ``return_clipped`` in the return register, loaded with
               ``return_skipped`` under ``u_return_gate``, and
               ``clipped_copy`` on the ring clock, loaded and cleared with
               ``skipped_copy`` (32 flops); address 0x04 readable
TAP            IDCODE 0x1DA55001
============== ==============================================================

``return_clipped`` crosses to the ring clock under the same handshake as
``return_skipped``: it is written when the core takes a request, before the
core toggles ``ack``, and read by the ring only after its synchronized copy
of ``ack`` has held for two more ring cycles.

The RTL change is a patch (``eco/rtl.patch``) that make applies to a copy of
the release's RTL in the build folder; the bench and model changes are
patches beside it. The ECO stage (``flow/eco.tcl``, ``make eco`` at commit
db01852, release 1.5) then works on the release's final database:

#. The patched RTL is synthesized with the release's script.
   ``scripts/eco_patch.py`` cuts both syntheses at their registers, which
   keep their names, and builds a miter with one output for each register,
   memory and clock gate input and each output port of both. ABC's
   functional reduction proves which outputs are constant zero, and every
   other endpoint is taken as changed. It lists the new registers and the
   input cones of the changed endpoints (``u_ring.read_word``,
   ``u_ring.ring_out_data`` and ``u_tap.dr_shift[28]``).
#. The cones are built in the database from the patched synthesis. Their
   inputs are found by register, port and instance name. The old cones that
   nothing reads any more are removed.
#. Each new cell starts at the mean position of the cells it connects to, and
   is legalised with every cell of the release locked. New registers take
   the clock leaf and scan enable of the nearest scan register on the same
   clock net, and join the scan chain right after it, so every chain keeps
   its tail.
#. The new cells are sized and buffered for setup and hold with every cell
   and net of the release held. Fill cells give way where the new cells
   stand and are put back elsewhere as they were.
#. Only the new nets and the nets whose pins changed are routed again, by
   incremental global and detailed routing. Fill, parasitics, timing of
   every mode and the GDS then follow the release's recipes.

Sign-off's equivalence check then proves the ECO netlist against the
synthesis of the patched RTL and against the patched RTL itself.

Speed grade 1200
----------------

Speed grade 1200 is revision 1 run at 1.2 GHz, for a 37.5 MHz coarse band,
and from revision 5 on revision 1 with the repair of section Revisions 4 and
5, laid out as below (grade3):
32 paths at 37.5 MS/s are one sample per cycle. It stands in the same place
on the chip as release 1.0 and revision 1, so the chip can take either grade
without a new floorplan, bump map or ring routing. The function, the ports,
the registers and every figure given in cycles are those of revision 1.

The grade is a layout of its own, not an ECO. It is synthesized from the RTL
of revision 1 (release 1.0's RTL with ``eco/rtl.patch`` applied) at 833 ps
and laid out by the release's flow in a build folder of its own
(``make grade``). The floorplan scripts place the outline, the pins, the
bump pads and their M8 and M9 rails exactly as for release 1.0. The grid
below the bump rails, the memory positions and the placement may change
where a report calls for it.

Clocks and ports
~~~~~~~~~~~~~~~~

======== =========== ========= =================== ============================
Clock    Port        Period    Setup uncertainty   Clocks
======== =========== ========= =================== ============================
core_clk core_clk    833 ps    25 ps               pipeline, macros, BIST
ring_clk ring_clk    8 ns      240 ps              ring node
tck      tck         40 ns     1.2 ns              TAP, all scan flops in shift
======== =========== ========= =================== ============================

Hold uncertainty stays at 8 ps, and the four modes are those of release 1.0.
The sample ports keep their shares of the period:

============== ============ ============= ==================================
Ports          Input delay  Output delay  Clock
============== ============ ============= ==================================
``in_*``       333 ps                     core_clk (tck in shift, 40%)
``out_*``                   458 ps        core_clk (tck in shift, 55%)
``ring_in_*``  3.6 ns                     ring_clk (45% of the mode's clock
                                          in shift and capture)
``ring_out_*``              3.6 ns        ring_clk, as ``ring_in_*``
TAP ports      20 ns        20 ns         tck
============== ============ ============= ==================================

The figures of each grade stand in one constraint file each
(``constraints/grade_1062.sdc`` and ``constraints/grade_1200.sdc``). The mode
files of the grade (``constraints/1200``) source the same shared files as
the release's, so the two sets cannot drift apart. The bounds on the clock
crossings and the raw resets follow the core period, 833 ps.

Budgets
~~~~~~~

============================== ==============================================
Item                           Figure
============================== ==============================================
Logic per core stage (SS,      833 - 25 (uncertainty) - 40 (5% derate) - 26
0.63 V, 100 C)                 (clock OCV beyond the shared root) - 90 (scan
                               flop) = about 650 ps
Memory clock to output         240 ps with the derate, as for release 1.0;
                               every memory output is registered
``in_*`` ports                 833 - 333 outside - 25 - 40 leaves 435 ps for
                               the input wire and the capture flop's setup,
                               so each input goes straight to a flop
``out_*`` ports                833 - 458 outside - 25 - 40 leaves 310 ps for
                               the port flop's clock to output, the wire and
                               the 10 fF load, 43 ps less than in release
                               1.0, so each output comes straight from a
                               flop
Port registers                 within 5% of the period (42 ps) of the mean
                               clock arrival at the core registers; the
                               port delays count from that mean, so the
                               tree's insertion is not taken from them
Clock gate enables             833 - 25 - 40 - 26 - 90 less the insertion
                               delay at the gate, about 320 ps with a 333 ps
                               insertion, so every enable is registered
                               beside its gate
SLVT cells                     at most 35%
Idle and partial-load cell     at most 15% and 50% of full load, each at
power                          1.2 GHz
Static IR drop                 at most 2.4% per rail, with each macro's load
                               scaled to 1.2 GHz: 1.13, 1.81 and 2.26 mW
                               per 256x64, 256x128 and 64x256 memory
Array throughput               17 dumps every 16 cycles, 1,062.5 per 1,000
                               cycles, 1,275 million dumps a second
============================== ==============================================

Power scales with the clock, so full-load power and the drop rise by about
13% over revision 1 at the same activity per cycle. The ratios of idle and
partial load to full load do not depend on the clock to first order.

The grade's sign-off configuration holds the ports, the pin shapes, the pin
order and the outline to release 1.0's final layout in a frozen table, and
an own check (``scripts/bump_rails.py``) holds its M8 and M9 rails, their
vias and the abstract's bump pads to release 1.0's. The bench of revision 1
runs unchanged, with the clock at 833 ps, and its activity gives the power
at 1.2 GHz. The run record gives the grade's utilization.

Closing the period
~~~~~~~~~~~~~~~~~~

The paths are closed by class, each at its cause, in this order: the Vt of
the critical cones within the SLVT budget, sizing, the distance between a
memory and its logic, and only then a change of the RTL. A change of the RTL
for timing is a patch of its own, applied after revision 1's, with the
report lines that call for it. A stage added ahead of the corner turn moves
the last frame-store write of a frame towards the start of its read, and
the filter's start towards its limit (section Timing margin), and one behind the
array changes the latency of 3,160 cycles that the bench checks, so such a
patch must update those constants with it, and its latency is then stated in
the interface document. Hold at FF is closed at its cause (skew between clock
branches, short paths between neighbouring registers) rather than by delay
cells everywhere.

Spare cells
-----------

Grade 1062 tapes out with spare cells, so that a later fix costs metal masks
only. The spare-cell layout is revision 1's routed layout with groups of
spare cells placed into its free sites (``flow/spares.tcl``, ``make
spares``). No cell of revision 1 moves, changes size or is removed, and only
the spares' tie nets are routed. The function is revision 1's. Speed grade
1200 has no spares.

============================== ==============================================
Item                           Rule
============================== ==============================================
Grid                           at most 25 um pitch over the core, 9 by 8
                               points at 23.9 by 22.4 um, so that every
                               register lies within about 18 um of a group
Points over a memory           moved 2 um beyond the nearest edge that faces
                               standard cells, and dropped within half a
                               pitch of another group
Groups                         61 of 9 cells, 549 cells in all, 1.05% of
                               revision 1's 52,335 logic cells
Sites                          the free sites nearest the point, within
                               15 um, where no other net is wired on M1, V1
                               or M2 over the cell and 0.1 um beside it,
                               because that wiring is held when the spares
                               are joined and would shut in their pins
Inputs                         every input on the group's tie-low cell,
                               the flop's clock, data, scan input and
                               enable too; outputs open
Fill                           gives way where a spare stands, and the
                               finish fills what is left open
============================== ==============================================

Every group holds a scan flop of the release's type (SDFHx1), an inverter
(INVx1), NAND2x1, NOR2x1, a tie-high and a tie-low cell. Neighbouring groups
take the three thirds of the rest in turn:

===== =========================================================================
Third Cells
===== =========================================================================
1     AOI21x1, XOR2x1, BUFx2
2     OAI21x1, XNOR2x1, BUFx4
3     AO22x1 (a two-input multiplex with an inverter on the select), HB1xp67
      (hold delay), INVx3
===== =========================================================================

The flop serves a register that a fix adds. The inverters and NAND2 and NOR2
make any function, AOI21, OAI21 and AO22 make the usual terms of an enable
or a select in one cell, XOR2 and XNOR2 a compare or a parity, the buffers
in two drives and the hold delay cell mend a slow or a fast path, and the
tie cells give constants. Every spare is LVT, the Vt that synthesis maps
first and that 94% of the layout's logic cells have. A fix on a path of the core
clock has at least the revision's worst setup slack (about 43 ps at the
flow's SS corner) to spend, which an LVT gate of some 15 ps fits, and SLVT
would triple the spares' leakage to gain a few picoseconds that no path
needs. A flop at the low-power HVT corner would be slower than the
release's flops, so no other flavour is offered.

The spare flops stand outside the scan chains with their clocks tied. The
spare stage writes the list of spares (``spare_cells.txt``), and the scan
check leaves the listed flops out of its count of chained flops, says how
many, and fails on a listed flop whose clock is not tied or on any other
flop on no chain. A spare flop that a change puts to use joins a chain of
1,131 flops, so that chain lengths still differ by at most one.

The tie nets are routed in a session of their own with every other net held
as fixed wiring, on M2 to M4, and their wiring is spliced into the layout
(section Metal-only changes of the flow notes). The stage then takes the
release's finish, parasitics, timing of every mode and GDS.

Revision 2
----------

Revision 2 shows on the ring that memory test runs, and sets the IDCODE
version field to 2. It is made on the spare-cell layout with metal alone.

============== ==============================================================
Unit           Change
============== ==============================================================
ring node      STATUS bit 3: ``bist_seen``, the ring node's synchronized copy
               of the memory test's active signal, which also refuses
               transfers; taken into ``read_word[3]`` with the address byte
               of a STATUS read, as bits 0 to 2 are
TAP            IDCODE 0x2DA55001
============== ==============================================================

Bit 3 and the refusal of a transfer read the same flop, so a host reads bit
3 as 1 whenever the ring would refuse a transfer for memory test. No new
crossing is made. The core can still refuse a transfer that the ring had
accepted just before its copy rose, and that refusal sets bit 1 with bit 3
still 0 (the interface, section Transfers to the core, gives the window).
Bits [15:4] stay zero and the ID register stays 0xDA55.

The RTL, bench and model changes are patches (``rev2/``) applied after
revision 1's. The metal-only stage (``make rev2`` at commit db01852, release
1.5) works on the spare-cell layout's final database:

#. ``rev2/spare_patch.v`` states the change as the new next state of each
   changed register (``u_ring.read_word[3]``, ``u_tap.dr_shift[28]`` and
   ``[29]``) from its old one and a few signals of the layout, which
   ``rev2/spare_patch.toml`` names by register pin or by function over
   registers. ``scripts/spare_patch.py points`` finds a net for each
   function and proves it equal by exhaustive simulation over every
   register in its cone.
#. The change is synthesized onto the types that every group holds
   (INVx1, NAND2x1, NOR2x1 and the tie cells, with BUFx2, which synthesis
   needs in its library), so that each gate finds a spare beside its pins.
#. ``scripts/spare_patch.py bind`` binds each gate to the nearest free
   spare of its type and writes the binding table and the list of spares
   left. The gates behind an old next state lie on the registers' slowest
   paths, so they are bound first, beside the old cone's driver and its
   register, and within 25 um. Every other gate is bound within 40 um of
   the mean position of what it joins, a net of the layout counting at its
   driver, so that the net gains a short branch and the spare's output
   carries the distance. Gates of one type then trade spares while that
   shortens the squares of their distances.
#. ``flow/metal_eco.tcl`` rewires the bound spares and the registers' data
   pins, and lists every net whose pins changed, the spares' tie nets
   among them. It adds, moves and resizes no cell.
#. The changed nets are routed on M2 to M5 with every other net held and
   spliced into the layout. Fill stays, since it is base layer. Every net
   of the ring node's ``in_data[2]`` has wire on M5, so the change reads
   the address byte bit by bit and routes up to M5, and the masks from V5
   up stay as they are.

The change adds no flop, so the chains are those of the spare-cell layout.
Sign-off holds the base layers, ports, pins, pin order and outline of the
spare-cell layout, and every layer from V5 up. Equivalence is proved
against the synthesis of the patched RTL.

Revision 3
----------

Revision 3 is the next full mask set of grade 1062. Its function is revision
2's, cycle for cycle at every port, and its IDCODE is 0x3DA55001. It takes
standard-cell power at partial load from 46.9% of full load in revision 2 to
at most 45.0%, with 44.0% as the aim, and may draw no more than revision 2 at
idle or at full load (section Power targets). The patches of ``rev3/`` are
applied after revision 2's, and the patched RTL is synthesized at 941 ps and
laid out anew in release 1.0's outline, pins, pin order and bump rails, with
release 1.0's floorplan, grid and flow settings. Speed grade 1200 stays
revision 1.

Front branches
~~~~~~~~~~~~~~

Revision 2's front gate is open from the first filter read of a window until
``FRONT_DRAIN`` (64) cycles after the last, over all four front units. The
filter's last output leaves 8 cycles after its last read, the transform's 48
and the rotator's 56, and the transform and the rotator have nothing to do for
as long at the start of a window. Revision 3 gives each front unit a gate of
its own beside the clock root, open over that unit's own busy span:

================ =============== ==============================================
Gate             Branch          Carries
================ =============== ==============================================
u_filter_gate    clk_filter      the filter's arithmetic (the registers that
                                 revision 2 clocks from the front branch)
u_transform_gate clk_transform   ``fft32``
u_rotator_gate   clk_rotator     the rotator's datapath and clip count, and its
                                 input registers (below)
u_transpose_gate clk_transpose   the transpose stage above its 24 entry gates,
                                 and the corner turn's path state (below)
================ =============== ==============================================

The gates stand in the root cluster with the back and BIST gates, and each
enable is a flop beside its gate that samples the unit's request or the core
reset, as the release's are. A unit requests its branch from three terms: its
input valid one cycle early (``in_next``, a register of the unit upstream),
its input valid, and a drain counter on its own branch, loaded whenever the
input valid is high and counted down to 0. The counter stands still while
the branch is closed, so it draws nothing at idle.

========= ================================ ================ ===== ==============
Unit      One cycle early                  Input valid      Drain Edges taken
========= ================================ ================ ===== ==============
filter    ``slot_live``                    ``read_valid``   6     R0+1 to R1+8
transform the filter's ``valid_delay[6]``  filter output    39    R0+8 to R1+48
rotator   the transform's ``delay5_valid`` transform output 7     R0+48 to R1+56
transpose the rotator's ``valid_delay[6]`` rotator output   none  R0+56 to R1+56
========= ================================ ================ ===== ==============

R0 and R1 are the first and last cycles of a run of live reads
(``slot_live``). Each branch takes its first edge in the cycle that loads the
unit's first input and its last where the unit's last valid marker falls
back to 0, so a closed branch holds nothing valid. Live runs are whole pairs
of slots, at least 64 cycles long, and the runs of back-to-back windows with
no flags merge. At partial load the four branches are open for 519, 552, 520
and 512 cycles of each 1,024, against 576 for revision 2's front branch.

Registers off the always-on branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotator's input registers (``valid0``, ``sop0``, ``position0``,
``next_position``, ``path0``, ``tag_hold`` and ``fetched``, 43 flops) and
the corner turn's path state (``position`` and the ``path_*`` registers, 17
flops) load only with their unit's input valid, yet revision 2 clocks them
on the always-on branch. They move onto clk_rotator and clk_transpose. The
weight memory's port and the store's write request stay on the always-on
branch and read these registers only in cycles with the input valid, and
``fetch`` is 0 while the rotator's branch is closed, so ring transfers take
the weight port as before.

Closed branches
~~~~~~~~~~~~~~~

Every register of a new branch satisfies one of two rules, and an assertion
in ``dassie_corr`` checks both at every core edge outside reset and test mode:

* the valid markers of the filter, transform and rotator pipelines, the
  rotator's input registers and the corner turn's path state hold what they
  would load, because the unit's input valid and every marker are 0 whenever
  its enable is;
* the pipeline data registers are not read before they are loaded again,
  because a value reaches a register of the next unit only with a valid
  marker. The transform's free-running position counters stand still while
  closed, and every path start sets its stage's position to 0.

Every new enable is forced open while the core is in reset, so that the
drains, the valid markers and the clip count are cleared, and each gate's
test enable is test_mode, so that scan shift and capture clock every flop.
No new gate stands over a memory or its wrapper, so the memory test (test
mode 0) runs as before. The input stage still writes the samples of flagged
paths, the filter history of an antenna that is cleared again, and CLIPPED
counts their clipped samples.

The enables meet the release's budget for root gates: 941 - 28 - 45 - 26 -
90 less the insertion delay at the gate, about 420 ps with a 330 ps
insertion.

Power targets
~~~~~~~~~~~~~

================================== ===========================================
Figure, own power check at TT      Target
================================== ===========================================
partial-load cell power            at most 45.0% of full load; 44.0% reported
                                   as the aim
idle cell power                    at most revision 2's, 1.9299 mW
full-load cell power               at most revision 2's, 31.4729 mW
full-load power, sign-off's model  at most 79.8 mW (a goal of the sign-off
                                   configuration)
================================== ===========================================

Revision 2's figures are those of ``make power-breakdown`` on its final
netlist, and the check compares the revision's results with revision 2's
result files, unrounded. The specification's budgets (15% and 50%) stay the
limits.

Spares placed by the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 carries its spare cells from placement. ``flow/place_spares.tcl``
runs after placement and scan stitching, before the clock tree, and places
the groups as fixed cells into the free sites nearest the points of a 9 by 8
grid (23.9 by 22.4 um). Points over a memory move beyond its nearest edge
that faces standard cells, as in the spare-cell layout. Every group holds the
flop (SDFHx1), INVx1, NAND2x1, NOR2x1 and the two tie cells. The other nine
types (AOI21x1, XOR2x1, BUFx2, OAI21x1, XNOR2x1, BUFx4, AO22x1, HB1xp67,
INVx3) stand in the groups where row plus column is even, and then in the
group nearest any register that is still more than 25 um from one of them.
Every input of a spare is tied to its group's tie-low cell, so the spare
flops are outside the clock tree and the chains. The stage marks the spares
and their tie nets dont_touch, so that the repair never resizes or removes
them, and a later metal-only change must lift that mark before rewiring one.
It writes the spare list that the own scan check reads, and fails if a
register lies more than 25 um from a spare of any type.

Compact outline
---------------

The compact layout is revision 3, cycle for cycle and with IDCODE
0x3DA55001, laid out anew in an outline 168.048 um wide and 179.280 um high
(3,112 sites by 664 rows, 30,127.6 um2, 78.1% of release 1.0's). Release
1.0's outline is 215.136 um wide, and slices may only move by whole bump
pitches, so the chip's twelve slices stand at a 250 um pitch, 2,965.136 um
in all. The compact slice keeps its 4 x 4 bump field and stands at a 200 um
pitch, which leaves a channel of 31.952 um between neighbours for the
western slice's ``out_*``, the eastern slice's ``in_*``, the ring link,
``ring_clk`` and ``ring_rst_n`` (about 94 wires), and shrinks the row to
2,368.048 um. Four bump columns need 150 um between the outer pad centres
and 16 um for the pads, and 168.048 um is the narrowest width on the site
grid that leaves each footprint 1.024 um inside the west and east edges. A
narrower outline holds three columns, 6 bumps a rail instead of 8. The height
is release 1.0's. The layout in release 1.0's outline stays as it is.

``make compact`` builds the layout from revision 4's sources (revision 3's up
to compact4) with the flow's ``FLOW_OUTLINE`` set to ``compact``. Synthesis,
constraints, the clock tree, routing and the grid's straps are those of the
layout in release 1.0's outline. The floorplan below, the
pins, the placement density and the spare pattern are the compact layout's
own.

With 7,057.9 um2 of scan-inserted cells, 135 um2 of taps and 13,645.8 um2 of
memories, the first placement stands at 69.2% of the core, against 54.1% in
release 1.0's outline. Standard cells lose about a third of their room
(14,640 um2 outside the memories' keep-outs, against 23,080 um2), so the
floorplan is derived afresh rather than scaled.

Memories
~~~~~~~~

Release 1.0's two rows no longer fit. Its north row (P0 to P4 and W with
their channels) is about 125 um wide, and its south row (C0 to C3, O0, the
gap and O1) about 174 um. One 84 um memory therefore changes rows, and C3
moves north. Two 84 um memories may not share a column, because together
they leave 11 um of rows, so C3 and W stand east of C2, over the gap and O1.

================ ================ ========== ======= =========================
Memory           Master           x (um)     Edge    Pins face
================ ================ ========== ======= =========================
P0, P2, P4       fakeram_256x64   0, 41.796, north   east
                                  83.592
P1, P3           fakeram_256x64   24.84,     north   west
                                  66.636
C3               fakeram_256x128  108.432    north   west, P4's channel
W                fakeram_256x128  125.388    north   east, the north-east strip
C0, C2           fakeram_256x128  0, 41.796  south   east
C1               fakeram_256x128  24.84      south   west
O0               fakeram7_64x256  66.636     south   east, the gap
O1               fakeram7_64x256  124.2      south   west, the gap
================ ================ ========== ======= =========================

* P0 to P4 keep their places in the north-west, in pairs that face a shared
  channel, under which the input stage and the filter stand. P0 touches the
  north-west corner, and its lower edge (137.256 um) stays 2 um above the
  highest ``in_*`` pin.
* C3 faces P4 across a shared channel. Below P4 the channel opens onto the
  middle of the core, where the transpose and the fill stand between the
  frame store's four memories.
* W faces east into the strip of 25.9 um between it and the east edge, where
  the rotator's weight path and the ring node stand. No memory touches the
  east edge, so nothing stands in front of ``out_*`` (92.5 to 98.6 um) or
  the ring pins.
* C0 and C1 face a shared channel. C2 has a channel of its own, against
  O0's back, which also holds the TAP and the south pins.
* O0 and O1 face each other across the gap of 24.3 um, as in release 1.0, so
  that the fill's 256-bit write bus and the crossbar's reads meet both from
  the gap.

The tallest column pairs are a 256x128 over a 256x64 (C0 to C2 under P0 to
P3, 126 um, 53.3 um of rows between them) and C3 or W over O1 (130.8 um,
48.5 um of rows). Every channel is 8.1 um wide and holds the hold buffers of
the memory inputs that face it. At the first placement the pin channels hold
4,159 um2, of which 1,359 um2 carry cells and 2,799 um2 are free, against
199 um2 that the tree, the repair and the hold buffers add there (compact3).

Regions
~~~~~~~

The logic follows the data flow around the memories: input stage and filter
under the block memories, the transform in the west beside them, the rotator
between the transform and W, the transpose and fill in the middle between
the frame store's memories, the crossbar north of the gap and the CMAC array
across the band between the operand buffers and C3 and W, and the dump
packer and the ring node at the east edge beside the ring and output pins.
Each region's budget counts the units' cells at revision 3's first
placement, with a free site on each side of every cell (the placement's
padding), against the room between the memories' keep-outs. The last
columns give the first placement of compact3 (``scripts/region_budget.py``
with ``flow/compact_regions.txt``).

========================= ====== ======= ======== ====== ========
Region                    Room   Planned Padded   Placed Padded
                          (um2)  (um2)   density  (um2)  density
========================= ====== ======= ======== ====== ========
input and filter          1,618  1,027   75%      875    63%
transform and rotator     4,914  1,936   47%      2,214  53%
corner turn and fill      3,456  1,361   47%      1,629  56%
crossbar and CMAC array   4,540  2,547   67%      2,293  60%
dump packer and ring node 708    487     81%      403    67%
========================= ====== ======= ======== ====== ========

The filter and the dump packer overfill their regions, and the placement
spreads them into the transform's and the array's, which have room. The
CMAC array loses most of its width against release 1.0 (x = 133 to 211 um
there) and stands in a band 48 um high, where its operand selects are the
densest logic of the layout.

Pins
~~~~

Every west and east pin keeps release 1.0's layer (M4) and height, so that
the chip's routes and ring links keep theirs, and only the east edge moves
in. ``flow/compact_edge_pins.txt`` holds release 1.0's west and east pins,
generated from its final DEF by ``scripts/edge_pins.py``, and the floorplan
places each pin at its height on the new edge. The own pin height check
holds the layout to release 1.0's final DEF.

======= ============================= ===== ================ ======================
Edge    Pins                          Layer Height or place  Faces
======= ============================= ===== ================ ======================
west    ``in_*``                      M4    133.548 to       the input stage, just
                                            135.180 um       below P0
west    ``ring_clk``, ``ring_rst_n``, M4    89.388 to        the transform's
        ``ring_in_*``                       90.348 um        region, above C0
east    ``out_*``                     M4    92.460 to        the dump packer, below
                                            98.604 um        the north-east strip
east    ``ring_out_*``                M4    89.580 to        the dump packer and
                                            90.348 um        the ring node
south   ``tck``, ``trst_n``, ``tms``, M5    x = 61.452 to    C2's channel and the
        ``tdi``, ``tdo``,                   62.028 um        TAP
        ``core_rst_n``, ``core_clk``
======= ============================= ===== ================ ======================

The south pins keep their order. In the gap of the south row, where release
1.0 has them, their nets crossed O0 on M6, the one free horizontal layer
over it, along the die's edge to the TAP in C2's channel, and global routing
overflowed there (compact1).

Grid and drop
~~~~~~~~~~~~~

The bumps keep the 50 um grid and release 1.0's rows, centred on the new
outline: 4 columns at x = 9.024 + 50i um and 4 rows at y = 14.640 + 50j um,
alternating VDD and VSS, 8 bumps a rail. The straps, their widths and pitch
and the cut of the other rail's M9 straps under each footprint are release
1.0's (section Power grid). Power per area rises by 28%, and so does the
number of bumps per area, while the edge strips narrow from 32.6 to 9.0 um.

VSS keeps the south-west bump. Both ways were routed and judged by
sign-off's drop check on the same placement (compact2):

================== ============= =============
South-west bump    VDD           VSS
================== ============= =============
VSS                1.47%         1.32%
VDD                1.66%         1.23%
================== ============= =============

The flow's own analysis of the first placement (``make ir``, with the
layout's cell power and the memories' loads of the specification) read
1.65% on VDD and 0.91% on VSS for compact1, and with sign-off's layer
resistances and feed points (``FLOW_DROP_MODEL=signoff``) 1.80% and 0.98%
for compact2. It reads VSS low against sign-off on revision 3 as well (0.84%
against 1.57%), so the choice rests on sign-off's figures. compact4 read
1.51% on VDD and 1.25% on VSS (so_compact4rec), against revision 3's 1.20%
and 1.57%. The layout that ships, compact7 (revision 4), reads 1.39% on VDD
and 1.30% on VSS (so_compact7fin), against rev4e's 1.17% and 1.57%, and the
integration notes give the chip's remaining share.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The placement keeps a free site on each side of every cell, as the release
does, and spreads cells to a density of 0.74 (0.62 in the release). At 0.62
the cells spread evenly over all the room that the narrower core leaves, so
the registers behind each clock gate stood farther apart, and the tree drew
0.466 mW more than revision 3's at full load (compact2). At 0.74 each gated
group packs closer, and the tree and the wires are shorter than revision
3's (compact3).

Spares
~~~~~~

Every group holds all fifteen types, and the groups stand on a 6 by 7 grid
(28.0 by 25.6 um) where a group is the nearest group of some register. A
group over a memory moves beyond its nearest edge that faces standard
cells, as in revision 3. compact3 has 495 spares in 33 groups, 1.05% of its
47,165 placed logic cells, and every register lies within 21.4 um of a spare
of every type. compact7 has 495 in 33 groups, 1.05% of 47,177, each register
within 20.8 um of every type. The stage fails if a register lies more than
25 um from a group or from a type.

Revisions 4 and 5
-----------------

Revisions 4 and 5 repair three faults that release 1.0 and revisions 1 to 3
share. Revision 4 is revision 3 with the repair (grade 1062, IDCODE
0x4DA55001), and revision 5 is revision 1 with the same repair (speed grade
1200, IDCODE 0x5DA55001). The patches of ``rev4/`` apply after revision 3's
and those of ``rev5/`` after revision 1's, each with its model and bench
changes. Both are synthesized and laid out anew with the flow of the layouts
they replace: revision 4 in release 1.0's outline (``make rev4``) and in the
compact outline (``make compact``), revision 5 at 833 ps in release 1.0's
outline with the grade's settings (``make grade``). Revision 4 is placed at a
density of 0.70 in release 1.0's outline. Both of its layouts build their
clock trees for a slew of 45 ps at the registers at SS, and return to LVT at
global route every SLVT cell that keeps 40 ps of setup slack. The chip takes
these three layouts.

============== ==============================================================
Unit           Change
============== ==============================================================
pfb            the coefficient of block b - k is ``h[n + 32(3 - k)]``
ring node      the core reloads its copy of ``req`` also while
               ``core_reset_hold`` is high; ``u_flags_sync`` (32 flops) gives
               way to ``return_flags`` in the return register and
               ``flags_copy`` with ``flags_ack_seen`` on the ring clock (33
               flops)
TAP            IDCODE 0x4DA55001 (revision 4) or 0x5DA55001 (revision 5)
============== ==============================================================

Filter window
~~~~~~~~~~~~~

A polyphase filter multiplies the last 128 samples of a path by the
prototype in time order. With ``h[n + 32k]`` on block b - k, the earlier
revisions run the prototype's quarters in reverse block order, each one
forward in time, so the window steps at every block edge. A tone at a channel
centre passes as before, but a tone between centres leaks into far channels.
At 17.3 channels the window in time order puts 97.6% of the power in channel
17 and 2.4% in channel 18 (floating point), and the reverse order 14.6% in
channel 17, 61.1% in channel 18 and 9.7% three or more channels away. The
reference model's filter and the bench cases made from it take the new order.

Refused transfers
~~~~~~~~~~~~~~~~~

The ring accepts transfers until its synchronized copy of
``core_reset_hold`` rises, and reports refused every transfer pending at that
moment. The earlier cores reloaded their copy of ``req`` only during their
reset and for four cycles after, so a toggle that reached the core after a
reset of one to four core cycles was performed although the ring reported it
refused. The core now also reloads while ``core_reset_hold`` is high, which
lasts from the first core edge of the reset until 32 core cycles after its
end, and for four cycles after that.

The copy rises at most three ring cycles after ``core_reset_hold`` (two
synchronizer stages and one cycle of metastability), so the ring issues its
last toggle before it sees the reset at most 24 ns after the hold rises.
With the shortest core reset of one cycle, the reload takes the toggle at the
36 core edges from the hold's rise, so allowing one cycle of metastability at
the core's own synchronizer, the toggle must reach its first stage within 33
core cycles: 27.5 ns at 833 ps and 31.1 ns at 941 ps, against 24 ns. Every
request that the ring can issue before it sees the reset is therefore
reloaded and not performed, with 3.5 ns to spare at 833 ps and 7.1 ns at
941 ps, more than the crossing's bound of one core period on the toggle's
path.

Flags read
~~~~~~~~~~

``u_flags_sync`` carried ``cfg_flags`` to the ring as 16 separate two-flop
synchronizers, so a read whose address byte met a change of the flags (a FLAGS
write taken by the core, or a core reset) could return a mix of old and new
bits, which no zero-delay simulation shows. The ring now reads ``flags_copy``,
loaded from ``return_flags`` and cleared while the ring sees the core reset.
``return_flags`` takes the new flags of a FLAGS write that the core performs
and the core's flags otherwise, and holds them from the acknowledge toggle
until the next request. A ring reset leaves the copy alone, as it leaves the
core's flags. The crossing has no synchronizer waiver in the sign-off
configurations.

The copy loads at every acknowledge, not only at one that completes a pending
transfer. ``flags_ack_seen`` follows the synchronized toggle, and the copy
loads once a new value of the toggle has held for two more ring cycles, with
the core reset unseen. Neither the ring reset nor the node's reload after it
stops this, because a ring reset can cut off a FLAGS write that the core has
already performed: the node forgets the transfer and absorbs the toggle into
``ack_seen``, but the copy still takes the core's new flags. The core takes
no request once its synchronized copy of the ring reset has risen, at most
three core cycles after ``ring_rst``, so its last acknowledge loads the copy by
the seventh ring edge after ``ring_rst`` rises, one cycle of metastability
included. A read takes its address byte at the seventh edge after
``ring_rst_n`` rises at the earliest: two edges of the reset synchronizer, one
of the parser's late reset, an idle byte and three bytes of the packet. With
``ring_rst_n`` low for at least one ring cycle, even a read in the first cycle
after the reset therefore finds the core's flags. A core reset
toggles ``ack_toggle`` back to zero in the same core cycle in which
``core_reset_hold`` rises. The two cross on their own synchronizers, at most
one ring cycle apart, so the ring sees the hold before the toggle has held for
its two cycles, and the reset's toggle never loads the copy.
