dassie-corr interface
=====================

This document gives what is seen at the ports of ``dassie_corr``: the
streams, the register ring, the test access port and the behaviour under
reset. The internal design is in the dassie-corr specification.

Ports
-----

The slice has three clock domains and no backpressure on any stream.

================ ===== ===== ==================================== ======
Port             Dir   Width Timed by                             Edge
================ ===== ===== ==================================== ======
core_clk         in    1     clock                                south
core_rst_n       in    1     asynchronous                         south
in_valid         in    1     core_clk, 375 ps input delay         west
in_start         in    1     core_clk, 375 ps                     west
in_data          in    16    core_clk, 375 ps                     west
out_valid        out   1     core_clk, 515 ps output delay        east
out_data         out   64    core_clk, 515 ps                     east
ring_clk         in    1     clock                                west
ring_rst_n       in    1     asynchronous                         west
ring_in_data     in    8     ring_clk, 3.6 ns                     west
ring_in_frame    in    1     ring_clk, 3.6 ns                     west
ring_out_data    out   8     ring_clk, 3.6 ns                     east
ring_out_frame   out   1     ring_clk, 3.6 ns                     east
tck              in    1     clock                                south
trst_n           in    1     asynchronous                         south
tms, tdi         in    1     tck, 20 ns                           south
tdo              out   1     tck, 20 ns                           south
================ ===== ===== ==================================== ======

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. In test modes a functional port keeps its share of the clock that times
it.

Speed grades
~~~~~~~~~~~~

The slice is built in two speed grades with the same ports, pins and
function. The table above gives grade 1062 (revision 4, and release 1.0 and
revisions 1 to 3 before it). Speed grade 1200 is revision 5 at 1.2 GHz, for a
37.5 MHz coarse band, and differs only in the timing of the core clock and its
ports and in the revision:

==================== ===================== ==================
Item                 Grade 1062            Grade 1200
==================== ===================== ==================
core_clk period      941 ps (1.0625 GHz)   833 ps (1.2 GHz)
Sample rate a path   33.2 MS/s             37.5 MS/s
``in_*`` delay       375 ps                333 ps
``out_*`` delay      515 ps                458 ps
Dumps a second       1,129 million         1,275 million
Latency              2.97 us               2.63 us
IDCODE               0x4DA55001            0x5DA55001
==================== ===================== ==================

Every figure given in cycles holds in both grades: the input's four-sample
buffer, the throughput of 17 dumps every 16 cycles, the latency of 3,160
cycles (section Latency) and the transfer handshake, which counts ring and
core cycles. ring_clk and tck are the same in both. Grade 1062 is revision
4 and grade 1200 is revision 5, which is revision 1 with revision 4's repair,
so the grades differ in IDCODE's version field and in STATUS bit 3 as well as
in the clock that the host supplies.

Sample input
------------

A sample is taken in every cycle in which ``in_valid`` is high. Samples
arrive time-major and path-minor: the k-th sample of a block is path
``k mod 32`` at time ``k div 32``, with ``in_data[7:0]`` real and
``in_data[15:8]`` imaginary, two's complement. ``in_start`` marks the first
sample of a block (path 0, time 0). Gaps in ``in_valid`` may fall anywhere and
only delay the processing.

Alignment
~~~~~~~~~

After a core reset the input stage is unaligned and drops samples until a
valid sample with ``in_start`` set. That sample is path 0, time 0 of block 0.
From then on the stage counts valid samples; after 1,024 of them the next
block starts, whether or not ``in_start`` is repeated. ``in_start`` on the
first sample of a block confirms the alignment and changes nothing.
``in_start`` on any other valid sample realigns: the partial block and the
partial frame are discarded, and the sample becomes path 0, time 0 of a new
block 0. ``in_start`` with ``in_valid`` low is ignored.

After a reset or a realignment, blocks 0, 1 and 2 only fill the filter
history. After a core reset block 3 is spectrum 0 of the first frame, for
every unit; after a later alignment, with ``N_CMAC`` below 17, block
``3 + skip_blocks(N_CMAC)`` is. A sample that arrives while memory test runs
is dropped, the stage becomes unaligned, and the next ``in_start`` counts as
a realignment. A
discarded partial block is not counted: the new block 0 is written into the
memory that the partial block was using. A frame is
16 consecutive spectra. With ``N_CMAC`` below 17 the stage skips
``skip_blocks(N_CMAC)`` whole blocks ahead of every frame but the first (see
the dassie-corr specification, section Reduced array); a skipped block is written to the block memories, so the
history stays whole, but is not filtered. The number of skipped blocks is
counted in the status register ``SKIPPED``. After every realignment,
including one before the first frame after a core reset, the stage also skips
``skip_blocks(N_CMAC)`` blocks ahead of the first frame, because the read side
may still be running the previous frame. Only the first frame after a core
reset, when no realignment precedes it, has no skipped blocks. At 17 cells
none is skipped.

Flags
~~~~~

The flag word (register FLAGS, one bit per antenna, 1 = flagged) acts from the
next frame boundary at the input: the input stage latches it at the first
sample of spectrum 0 of each frame. The array treats an antenna as flagged in
frame F if it is flagged in frame F or F-1, so a newly cleared antenna gives
products from its second frame on. After a realignment, frame F-1 is the last
frame that the read side took. Products with a flagged antenna are sent as
zeros. A flag change in the middle of a frame therefore changes nothing in that
frame.

Dump output
-----------

The dump packer sends every product of a channel in canonical order, two to a
word, and puts zero in the place of each product that is not live, so the
format never changes with the flags. A channel is 272 words, a window 4
channels in the order i = 0..3, a frame 8 windows in the order cg = 0..7.

=============== ===============================================================
Bits            Content
=============== ===============================================================
[25:0]          dump of product 2w of the channel (w = word index 0..271)
[51:26]         dump of product 2w+1
[56:52]         channel number ``bitrev5(4 cg + i)``
[57]            1 on word 0 of each channel
[63:58]         zero
=============== ===============================================================

``out_valid`` marks each word; there is no backpressure. The packer sends at
most one word a cycle. Output words of a frame
leave in the order above. A frame whose input stops part way is held
until its input completes, and a frame discarded by a realignment or a reset
never appears.

Latency
~~~~~~~

The latency of frame F is counted in ``core_clk`` cycles from the rising edge
that takes the last sample of its spectrum 15 (path 31, time 31 of that
block) to the first rising edge at which ``out_valid`` is high with word 0 of
channel 0 of frame F. Both are edges at which the port is sampled, and the
word itself is launched by the edge before.

With 17 cells and every antenna live the latency is 3,160 cycles, measured on
every frame of the testbench's workload run by ``tests/bench/run_latency.sh``
(``make latency``). It is made up of 1,028 cycles from the sample to
``win_end`` of spectrum 15, ``FILL_DELAY`` (60), window 0 of the readout
(2,048), and 24 cycles for the array's first batch and the packer. Gaps in
the input before the last sample do not change it, because the readout is
timed from ``win_end``. With fewer cells the window grows (see the
dassie-corr specification, section Reduced array), and the latency with it.

With antenna 0 live, array flags in frame F delay the first word by at most 7
cycles at every ``N_CMAC``, because the crossbar fills the list of the first
batch only after ``win_go``. When antenna 0 is flagged, word 0 holds only zero
products and the packer sends it without waiting for the array, 19 cycles
earlier than with every antenna live. It never leaves ahead of the last words
of the previous frame, and when these are late, word 0 follows the previous
frame's last word in the next cycle. The same script gave the following on the
bench's runs.

=========================== ==================== =======
Run and frames              Array flags          Latency
=========================== ==================== =======
workload, frames 0 to 8     none                 3,160
idle, frames 0 and 1        none                 3,160
partial, frames 0 to 7      antennas 0 to 7      3,141
align, frame 0              antennas 8 and 9     3,167
align, frame 1              antennas 0, 8, 9, 15 3,141
flags, frames 0 and 1       all                  3,141
flags, frame 2              none                 3,160
flags, frame 3              antennas 0 to 7, 9   3,153
=========================== ==================== =======

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. ``ring_in_frame`` is high
for every byte of a packet and low for at least one cycle between packets.
Each node forwards every byte three ring cycles later on ``ring_out_data`` and
``ring_out_frame``, changing only the bytes described below.

Packets
~~~~~~~

======== ===================================================================
Byte     Content
======== ===================================================================
0        hop count
1        command: [7] done, [6:4] zero, [3:0] operation
2        address
3..      data, most significant byte first (2 bytes, or 16 for weights)
last     status, sent as 0x00
======== ===================================================================

A node that receives hop count 0 with the done bit clear executes the packet,
sets the done bit and writes the status byte. Otherwise it decrements a
non-zero hop count and forwards the packet unchanged. So a packet reaches the
slice at its hop count's position and returns to the host with its result.

========== ==================== ======= ========================================
Operation  Name                 Data    Action
========== ==================== ======= ========================================
1          register write       2       write register ``address``
2          register read        2       data bytes replaced by the register
3          weight write         16      write weight word ``address``
4          weight read          0       copy weight word ``address`` to WDATA
========== ==================== ======= ========================================

Status values: 0x01 done (for a transfer to the core: accepted), 0x02
refused (a transfer to the core is still pending, the core is in reset, or
memory test is running), 0x03 unknown operation or address, or a packet whose
length does not match its operation; such a packet has no effect. 0x03 takes
precedence over 0x02. A packet is
3 bytes plus its data plus the status byte, so a weight read is 4 bytes and a
weight write 20. The node knows a byte is the last one when ``ring_in_frame``
falls one cycle later; it forwards with three cycles of delay, so that this
is known from a register at the west edge.

A register write to any address but FLAGS, a command whose bits [6:4] are
not zero, and a read of an unknown address return status 0x03; an unknown
read passes its data bytes unchanged. A read of a known address with the wrong
length returns the register's two bytes in its bytes 3 and 4, status 0x03 in
its last byte (also where that is byte 3 or 4) and any further bytes
unchanged. In a packet of two bytes only the done bit is set, and in one of
three bytes the status replaces the address byte. A packet of one byte is not
executed and is forwarded like a packet for another node, its hop count
decremented if it is not zero. After a ring reset the node forwards nothing of a
packet whose first byte it did not see; those bytes leave with
``ring_out_frame`` low.

For a transfer that meets no reset, STATUS bit 0 clears at most 5 ring cycles
after the rising edge of ``ring_clk`` at which the packet's last byte is
sampled on ``ring_out_data``, in both speed grades. The host
reads STATUS until bit 0 (pending) is clear, and then, after a weight read,
reads WDATA. A transfer that the core refuses after it was accepted (the core
entered reset) sets STATUS bit 1.

Registers
~~~~~~~~~

============ ======= ====== ===============================================
Address      Name    Access Content
============ ======= ====== ===============================================
0x00         ID      R      0xDA55
0x01         FLAGS   R/W    antenna flags, bit a = antenna a flagged
0x02         STATUS  R      [0] transfer pending, [1] last transfer refused,
                            [2] core in reset, [3] memory test running
                            (revisions 2 to 4; reads 0 in the others)
0x03         SKIPPED R      blocks skipped since the core's reset, saturating
0x04         CLIPPED R      requantized samples clipped since the core's
                            reset, saturating (from revision 1)
0x10..0x17   WDATA   R      weight word of the last weight read,
                            0x10 = bits [127:112]; zero after a ring
                            reset until a weight read is done
============ ======= ====== ===============================================

A write to FLAGS and every weight operation are transfers to the core. FLAGS,
SKIPPED and CLIPPED read the node's copies of the core's values. The copies
of SKIPPED and CLIPPED are loaded with each completed transfer, done or
refused by the core, from the counts that the core held once it had taken the
transfer. The FLAGS copy is loaded at every acknowledge that the core sends,
also for a transfer that a ring reset has cut off, from the flags that the
core holds after the transfer, so a FLAGS write loads the new flags. All three
copies are cleared in every ring cycle in which the node sees a core reset. A
ring reset clears the copies of SKIPPED and CLIPPED, which stay zero until the
next completed transfer, and leaves the FLAGS copy alone, as the core keeps
its flags. After a ring reset FLAGS reads the core's flags, whether or not the
core performed a FLAGS write that the reset cut off, from the first packet
that the node takes. A FLAGS read therefore returns the word that the core
holds, except that it returns the old word while a FLAGS write is pending, and
zero once the node sees a core reset. The copy is defined only once the node
has seen a core reset, so ``ring_clk`` must run through the core reset at
power-up and the 32 core cycles after it; otherwise FLAGS is undefined until a
transfer completes. A host that wants a fresh count issues a weight read,
which changes nothing in the core, and reads the register once STATUS shows
the transfer done. Before revision 4, FLAGS read the core's register through a
synchronizer of 16 separate bits.

CLIPPED counts every requantized sample whose real or imaginary part was
clipped to -7..+7 (the rotator's ``clip7``), once per sample. Only samples of
live paths are requantized, so a flagged antenna's paths count nothing; an
antenna counts from the first frame in which the input stage latched it live,
although the array still sends zeros for its products in that frame. The
count stops at 0xFFFF, and only a core reset clears it. A ring reset, a
realignment, a FLAGS write, memory test and a TAP reset leave it alone. After
a scan the count is undefined until a core reset.

The slice exists in six revisions. Revisions 1 to 3 differ from release 1.0
at the ports only in CLIPPED, in STATUS bit 3 and in the IDCODE version field.
Revisions 4 and 5 carry one repair of revisions 3 and 1: the filter applies
the prototype in time order (dassie-corr specification, section Filter),
FLAGS reads a copy loaded at every acknowledge of the core, which holds the
core's flags also after a ring reset, and a transfer that the ring reports
refused for a core reset is never performed after the reset. The chip takes
revision 4 (grade 1062, in release 1.0's outline and in the compact outline)
and revision 5 (grade 1200).

======== =========== =========================================================
Revision IDCODE      Read of ring address 0x04
======== =========== =========================================================
1.0      0x0DA55001  status 0x03 (unknown address), data bytes unchanged
1        0x1DA55001  CLIPPED, status 0x01
2        0x2DA55001  CLIPPED, status 0x01; STATUS bit 3 shows memory test
3        0x3DA55001  as revision 2; a mask set of its own with less power at
                     partial load, the same cycle for cycle at every port
4        0x4DA55001  as revision 3, with the repair
5        0x5DA55001  as revision 1, with the repair
======== =========== =========================================================

The ID register reads 0xDA55 in every revision, and a ring host learns the
revision only from IDCODE through the TAP, or from the chip's own record of
the slice it carries. STATUS bit 1 is set when an accepted transfer ends refused
(core reset, or memory test running when the core takes it) and is cleared
when the next transfer is accepted. A transfer packet is refused if a
transfer was pending at any of its bytes from the address on.

STATUS bit 3 (revisions 2 to 4) is the ring node's copy of the memory test's
running flag (``u_mbist.active_q``, core clock) through the two-flop
synchronizer ``u_ring.u_bist_sync`` on the ring clock, the copy that refuses
transfer packets at the ring (status 0x02). A register read takes its value
at the address byte, as bits 0 to 2 are, while a transfer packet is refused
for memory test by the copy at its last byte. The copy rises and falls one
to three ring cycles after the running flag. The crossing is the existing one
of revision 1, covered by sign-off's crossing check and by the bench runs
across the start and the end of memory test. The core decides on the
running flag itself when it takes a request, so a transfer that the ring
accepted in the cycles before its copy rose can still end refused: STATUS
then shows bit 1 with bit 3 still 0 for up to three ring cycles. A host that
finds a transfer refused reads STATUS once more: bit 3 set means memory
test, bit 2 set means a core reset (a core reset also ends memory test, so
bit 3 carries no meaning while bit 2 is set), and neither means that the
cause has passed and the transfer can be sent again.

Transfers to the core
~~~~~~~~~~~~~~~~~~~~~

A transfer moves a held request (kind, address, 128 data bits) from the ring
domain to the core with a toggle handshake. The ring toggles ``req`` and keeps
the held data still. The core, seeing a new ``req`` value through a
synchronizer, performs the transfer (a weight write or read takes the next
free cycle of the weight memory), places any read data in a held return
register and toggles ``ack``. The ring, seeing a new ``ack`` value, ends the
transfer and reports it done. A transfer issued while another is pending is
refused.

Each side sees the other's reset through a synchronizer. A side detects a new
toggle value only after it has stayed for two more of its own cycles with the
other side's reset still unseen, and reloads its copy of the other side's
toggle while either reset is seen and for four cycles after. The core also
reloads while it holds its reset visible to the ring (below) and for four
cycles after, because the ring accepts packets until its copy of that reset
rises. A transfer pending when the ring sees the core's reset is reported
refused. A transfer that the ring reports refused for a core reset was done
before the reset or not at all, and a transfer is never reported done when it
was not. No transfer is
accepted for the core while it is in reset or while memory test runs. Held
data and return registers have no reset. The core keeps its reset visible to
the ring for 32 core cycles after it ends, so that even a short core reset is
seen; STATUS bit 2 follows that signal, and transfer packets are refused until
four ring cycles after it clears, by the ring's copy at their last byte as for
memory test.

Test access port
----------------

The TAP (``tap_ctrl``) follows IEEE 1149.1 with a 4-bit instruction register.
Capture-IR loads 0b0001. The TAP launches ``tdo`` on the rising edge of
``tck``; the chip's TAP pin retimes it onto the falling edge.

============ ====== ===========================================================
Instruction  Code   Data register
============ ====== ===========================================================
IDCODE       0001   32 bits, 0x4DA55001 in grade 1062 and 0x5DA55001 in
                    grade 1200 (see the revisions under Registers);
                    selected after Test-Logic-Reset
SCAN         0010   all 8 scan chains in series, chain 0 first
CHAIN        0011   the one scan chain that TESTCTRL selects
TESTCTRL     0100   4 bits: [2:0] chain select, [3] two capture pulses;
                    Capture-DR loads the present value
MBIST_RUN    0101   1-bit bypass; entering Run-Test/Idle starts memory test
MBIST_STATUS 0110   13 bits: [12] done, [11:0] fail per macro
BYPASS       1111   1 bit; every unused code selects it too
============ ====== ===========================================================

Under SCAN or CHAIN the slice is in test mode. In Shift-DR the clock control
passes ``tck`` to every core and ring flop with scan enable high. After
Update-DR it passes one or two ``core_clk`` pulses, counted on the raw
``core_clk`` ahead of ``clock_mux``, to the same flops with scan enable low.
The scan flops are swapped in after the floorplan and stitched by placement
into 8 chains whose lengths differ by at most one (1,131 or 1,132 flops in
revision 1 and 2), none ending on a synchronizer's first stage. The spare
flops of the spare-cell layout and of revisions 3 and 4 stand outside the
chains.
In test mode the core and ring flops take only the shift and capture pulses,
and after a scan every flop holds what the chains shifted into it, so
``out_valid``, ``out_data`` and the ring's output are undefined from Update-IR
of SCAN or CHAIN until a core reset and a ring reset have acted.

Memory test runs March C- and then a checkerboard pass on all 12 macros in
parallel at core speed, on the bist branch. The 64-word buffers skip the
addresses above 63. Macro order in the status register: bits 0..4 block
memories, 5 weight memory, 6..9 frame store, 10..11 operand buffers. While
memory test runs the input stage takes no samples and ring transfers are
refused; afterwards the memories hold test patterns, so a core reset and a
reload of the weights must follow before functional use.
``scan_en`` falls one ``tck`` cycle after Shift-DR, at an edge that the shift
gate blocks, so the test clock multiplexer never switches under a ``tck``
pulse. In Shift-DR under SCAN or CHAIN, ``tdo`` is the end of the scan chain;
under CHAIN the chains that are not selected shift in series. ``bist_start`` is
high while the TAP is in Run-Test/Idle under MBIST_RUN. Memory test starts on
its rising edge as seen on the core clock; a start during a run is ignored,
and a level still high when a core reset ends starts nothing. A run takes
3,593 core cycles from the start to done.


Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``ring_rst_n``,
``trst_n``). Assertion is asynchronous only in ``reset_sync`` and
``tap_ctrl``; every other flop clears synchronously, because the kit's scan
flops have no reset pin. ``core_clk`` and ``ring_clk`` must run while their
resets are asserted. ``reset_sync`` has two stages, so an input sampled at the
third rising edge after the reset port rises is the first that is taken.

``out_valid`` is sampled low at the third rising edge of ``core_clk`` after
``core_rst_n`` falls, and at every later edge while the reset lasts. The TAP
takes ``tms`` from the first rising edge of ``tck`` after ``trst_n`` rises.

========== =====================================================================
Reset      Effect
========== =====================================================================
core       clears the input stage (unaligned), the pipeline, the frame timing
           and rotations, the array and the packer (``out_valid`` low), the flag
           register and latch, the memory test and the clip count. Memories keep their
           contents. A ring transfer pending or arriving meanwhile is refused.
ring       clears the ring node's packet state, its registers but the FLAGS
           copy, and status bits 0 and 1; bits 2 and 3 follow the core's
           signals and keep their value. A packet in flight is lost. The
           core keeps its flag register and finishes any transfer it has
           started.
trst_n     resets the TAP to Test-Logic-Reset (IDCODE), leaving test mode.
========== =====================================================================

Requests that meet
------------------

================================ ==============================================
Case                             Outcome
================================ ==============================================
Ring weight write against the    The rotator's read has the cycle; the write
rotator's read of the same word  takes the next free cycle. A read before it
                                 returns the old word, a read after it the new
                                 one. Which channel group of a streaming path
                                 first uses a new weight is free.
Ring transfer while the core is  Refused: status 0x02 if the ring sees the
in reset                         reset at the packet's last byte, else STATUS
                                 bit 1 once it does. A refused transfer is
                                 never performed later.
Ring transfer while memory test  Refused, and not performed.
runs
Ring reset during a transfer     The core finishes a transfer that it has
                                 taken; the ring forgets it and reports
                                 nothing. After a ring reset FLAGS reads the
                                 core's flags.
FLAGS read against a pending     The old word, or for a core reset the old
FLAGS write or a core reset      word or zero; never a mix of two words.
``in_start`` in mid-block        Realignment: the partial block and frame are
                                 discarded, frames already complete leave as
                                 usual.
``in_valid`` within two cycles   Ignored (see Resets).
of the end of a core reset
Flag change in mid-frame         Acts from the next frame at the input, and one
                                 frame later at the array for a cleared
                                 antenna.
Memory test against functional   Memory test takes all 12 macros. Input samples
traffic                          are dropped and the stage becomes unaligned;
                                 output words of a frame in readout carry no
                                 meaning. A core reset and a weight reload
                                 must follow.
Skipped spectra (fewer than 17   Skipped blocks fill the filter history but
cells)                           form no spectrum; SKIPPED counts them. The
                                 output format is unchanged.
================================ ==============================================
