Design review
=============

The plan was reviewed twice by working concrete cases through it, and its
later changes of the bump arrangement, the power grid and the south row of
memories once more each. The first
review covered ordinary operation, limits and mode changes, and budgets; the
second read the revised plan for hazards between units. Every finding below
changed the specification, and each names the bench run, model check or
sign-off item that covers it. Bench runs are selected by ``+test=NAME``; the
model checks run with ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Antenna 5 flagged: closing the front gate for its slots stops the clock
       of the block memory being filled, so 16 input writes are lost, and the
       filter's counters stop and fall behind the input.
     - high
     - All macros, counters and address paths are on the always-on branch.
       The filter skips flagged paths and the front branch stops only for
       empty slots.
     - bench ``partial``; partial-load power ratio
   * - 2
     - After reset with no input, the gates are closed, so 256 weight writes
       and memory test find the macros unclocked.
     - high
     - Macro clock pins and the core side of the ring are always on.
     - bench ``ring`` (all 256 weights loaded while idle), ``mbist``
   * - 3
     - At 17 cells, dropping a frame that arrives before the previous one is
       released drops every second frame: 531 dumps per 1,000 cycles.
     - high
     - No drop at 17 cells. Fewer cells skip whole blocks ahead of each frame,
       in proportion.
     - bench ``workload`` (figure ``dumps_per_kcycle``); model for 9 to 17
       cells
   * - 4
     - A fill in address order frees the word that the next frame writes
       first only 96 cycles in, so a fill 4 cycles late loses data.
     - medium
     - The fill starts with the window and runs spectrum-major; store writes
       have priority.
     - model store-order check; bench ``workload``
   * - 5
     - Antenna 3 flagged while the array is in the middle of a frame gives
       partial sums marked valid.
     - medium
     - The flag word is latched at a frame boundary and travels with the
       frame; a cleared antenna stays flagged at the array for one frame.
     - bench ``flags``
   * - 6
     - A ring reset alone after an odd number of writes makes a false toggle
       edge, and the core writes a zero word at address 0.
     - high
     - Each side reloads its copy of the other's toggle while a reset is seen
       and for four cycles after, and accepts a toggle only when it has held
       for two cycles with the other reset unseen.
     - bench ``resets``; ring unit test
   * - 7
     - Flops with an asynchronous reset have no scan twin in the kit.
     - medium
     - Asynchronous assertion only in ``reset_sync`` and ``tap_ctrl``;
       synchronous clear elsewhere; gates forced open in reset.
     - scan shift simulation and the chain report
   * - 8
     - ``tdo`` launched on the falling edge has about -1.3 ns of slack.
     - high
     - ``tdo`` launches on the rising edge; the chip's TAP pin retimes it.
     - sign-off timing of ``tdo`` in every mode; bench ``tap``
   * - 9
     - One source point per bump drops about 5.9% against 2.4%.
     - high
     - Centred 16 um bump pads with source points along the straps under
       them; wide M8 and M9; drop run on the first floorplan.
     - sign-off ``ir`` with the bump sources
   * - 10
     - A fixed 32-batch schedule keeps the array busy at partial load: about
       62% of full-load power.
     - high
     - The schedule counts live antenna pairs only; the packer fills zeros.
     - bench ``partial``; partial-load power ratio
   * - 11
     - Scan flop delay and clock OCV leave about 750 ps per stage, not 790.
     - medium
     - Stage budget of 750 ps.
     - slow-corner timing at placement
   * - 12
     - Gates closing 1,024 cycles after a burst strand the last path in the
       pipeline.
     - medium
     - Each gate closes only when its own part of the pipeline is empty.
     - bench ``idle``
   * - 13
     - In capture the ring flops take functional edges, and clock control
       can't pulse its own branch.
     - medium
     - Capture pulses are counted on the raw core clock and drive core and
       ring flops.
     - timing in mode ``capture``; capture cycle of the scan simulation
   * - 14
     - An outline sized from synthesized area lands at 56 to 58%.
     - medium
     - The outline is sized from the scan-inserted netlist with taps.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Frame N unflagged, frame N+1 flags antennas 0 to 7 and 9. A filter that
       runs the live paths from the start of the block writes group 4's first
       word after 36 outputs instead of 100, and the frame store overwrites
       words of frame N that are not yet read.
     - high
     - Live paths run in the last slots of the filter window, so no path
       starts earlier than it would with no flags.
     - model store-order check with this flag sequence; bench ``flags``
   * - 16
     - Antennas 0 to 7 flagged: 200 zero words must leave before the first
       live dump, and the array has no way to wait.
     - high
     - The packer holds back the crossbar: batch j+2 starts only once every
       dump of batch j has been taken. A channel still fits in 512 cycles.
     - model array check for 0 to 16 live antennas; bench ``partial``;
       array unit test
   * - 17
     - A core reset alone replays a refused transfer, or reports a lost one
       as done when acknowledge and reset cross a cycle apart.
     - high
     - Reload after a side's own reset as well, and accept a toggle only
       after two more cycles with the other reset unseen.
     - bench ``resets``; ring unit test with both crossing orders
   * - 18
     - After reset or realignment the units can disagree on which spectra
       form a frame.
     - medium
     - A reset or realignment discards the partial frame; the fourth block
       after it is spectrum 0 for every unit, the flag latch included.
     - bench ``align`` and ``resets``
   * - 19
     - With every antenna flagged the back gate never opens, so no zero words
       leave, and the first fill after the flags clear is not clocked.
     - high
     - The corner turn requests the back branch for every window and fill;
       the packer holds it until its last word, zeros included.
     - bench ``flags``; array unit test with all antennas flagged
   * - 20
     - A filter starting 100 cycles after the block completes reads a sample
       of a newer block, and collides with the input's writes after 4 cycles.
     - high
     - The filter window starts in the cycle after the block completes.
     - model block-memory check, which fails with a later start; front unit
       test

Review of the grid change
-------------------------

The change of the bump arrangement to alternate rails along rows and
columns, the new M7 to M9 straps, the ring pins at mid-height and the rules
for placing the slice on the chip were reviewed with the requirements and
the changed plan alone, with the kit's rule deck at hand for test layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - M7 straps 1.5 um wide: the kit allows M7 no wider than 0.64 um
       (M7.W.2), and the M6 to M7 vias on such a strap fail too.
     - high
     - M7 straps stay 0.544 um wide, at half the pitch (5.4 um); the drop
       analysis was run again with them.
     - sign-off ``drc``
   * - 2
     - A 16 um pad drawn on M9 breaks the kit's widest M9 (2 um, M9.W.5).
     - high
     - The slice draws no pad. The bump's pad and V9 cuts are the chip's;
       the slice's supply pins are its own rail's M9 straps across each
       footprint.
     - sign-off ``drc``; the abstract's supply pins
   * - 3
     - The plan's 3% at 1.25 times full load is the whole chip's, but the
       slice's drop adds to that of the chip's bumps, package and grid.
     - high
     - The slice's limit stays as specified and its figure with ideal bumps
       is reported. The integration notes give the share that it uses and
       what remains for the chip.
     - sign-off ``ir``; integration notes, section on the supply
   * - 4
     - Three straps of each rail under every pad cannot hold for both rails
       with the offset unstated: one rail always has four of the other's
       straps to cut.
     - medium
     - The plan gives the strap centres (VSS at +1.25 and VDD at -1.25 um
       from each bump line, every 5 um) and says that four straps of the
       other rail are cut at each footprint.
     - own check ``own-floorplan`` (bump feed points on straps of their
       rail under every pad)
   * - 5
     - "Every point within 35.4 um of a bump of each rail" holds for a
       square grid of one rail, not for alternating rails: inside the field
       the worst point is 50 um from the other rail, and an edge point 60.
     - medium
     - The plan gives 50 um inside, about 60 um on the edges and 72.4 um at
       the corners.
     - plan text
   * - 6
     - A test layout of V7 between M7 and M8 straps raised V7.M8.AUX.2 in
       the kit's deck, which a block without a grid above M6 never shows.
     - medium
     - None needed: the sign-off rule check of run7, whose grid had the same
       M7 to M8 vias, reported no violation.
     - sign-off ``drc``
   * - 7
     - The drop figures that choose the rail of the south-west bump were
       taken before the grid was final.
     - low
     - Both choices were analysed again on the final grid (1.77% against
       1.92%).
     - sign-off ``ir`` of the final layout
   * - 8
     - "Origin" of a mirrored slice is not defined; with the cell's own
       origin MX at (250, 0) puts every pad 29.28 um off the grid.
     - low
     - Positions are those of the lower left corner of the placed outline;
       the integration notes give the cell origin for each orientation.
     - ``make twelve``
   * - 9
     - Under MX the ring bus faces its neighbour in reverse bit order.
     - low
     - Stated in the plan and the integration notes; the chip's wires
       between slices cross. Mirrored pins fall half an M4 track off the
       grid in any case, so no pin order aligns every bit.
     - ``make twelve`` (ring ports face each other)
   * - 10
     - Under MX the south pins, core_clk and the TAP among them, face north
       on every second slice.
     - low
     - Stated in the plan and the integration notes.
     - integration notes
   * - 11
     - The plan routes signals on M2 to M7; the requirements allow M1 to M7.
     - low
     - None: M1 carries the cells' pins and rails only, and the narrower
       range is within the requirement.
     - sign-off ``routing``

Review of the south row
-----------------------

The reordered south row (O0 moved west of the gap of the south pins, so that
the operand buffers face each other across it, then 21.6 um wide) and the ring pins at
mid-height were reviewed with the requirements and the changed plan alone,
with the memories' abstracts at hand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The outline is 3,735 M4 tracks high, so a slice mirrored about the x
       axis has its west and east pins half a track (0.024 um) off the
       grid of its upright neighbour.
     - medium
     - None in the slice: the outline is fixed by the specification's
       limits. The chip's router joins the ring pins of neighbours with a
       jog in the 34.9 um between them, as the integration notes state.
     - ``make twelve`` (ring ports face each other)
   * - 2
     - The rule that two 84 um memories never share a column depends on x
       positions that the plan did not give: moved east by 25 um, C3 would
       stand under W and leave 11 um of rows.
     - medium
     - The plan gives the x of every memory.
     - the floorplan check in CI (memories in one column)
   * - 3
     - The gap leaves routes only through its top: separate write buses for
       the two buffers would need 110% of its vertical tracks.
     - medium
     - The plan states that one 256-bit write bus feeds both buffers and
       that the read registers stand north of the gap, and the gap was
       widened to 24.3 um.
     - global routing of the final run, which ends with no overflow
   * - 4
     - "A pair of 256x128 memories has 534 inputs" counts every signal pin;
       the pair has 278 inputs.
     - low
     - Corrected, with the buffer area (61 um2).
     - plan text


Review of revision 1
--------------------

The plan of revision 1 (the clip count CLIPPED at ring address 0x04, the
IDCODE version 1, and their insertion as an ECO on the routed release) was
reviewed with the requirements and the plan of the change alone, before the
RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fresh count was to be fetched by writing FLAGS with the value read
       back. With a node that kept its own FLAGS, a ring reset would return
       the reset value, and the write would clear the flags of 8 antennas.
     - medium
     - None needed in the design: FLAGS reads the core's register through a
       synchronizer and the node keeps no copy. The plan now fetches a fresh
       count with a weight read, a transfer that changes nothing in the core.
     - ``+test=clipped`` (ring reset alone, then a transfer)
   * - 2
     - Only a core reset clears the count: at full clipping it saturates in
       62 us, and a weight change can then no longer be judged.
     - medium
     - None: the count is specified from the core's reset and saturating.
       The host compares successive reads, and resets the core between
       trials once the count is near 0xFFFF.
     - ``+test=clip_limit`` (saturation and hold at 0xFFFF)
   * - 3
     - A newly cleared antenna was thought to be filtered from history that
       was never written while it was flagged, so clips of stale samples
       would count.
     - low
     - None needed: the input stage writes every path whatever the flags,
       so the history is whole. The plan states that a cleared antenna
       counts from the frame in which the input stage latched it live, while
       the array still zeros its products for that frame.
     - ``+test=flags`` and the model's count
   * - 4
     - Logic copied from synthesis has no hold or setup repair, and the
       counter to return register and return register to node copy paths
       are short and cross branches of the clock tree.
     - medium
     - The ECO stage sizes and buffers the new cells for setup and hold with
       every cell of the release held, and the layout is timed in every mode
       at both corners with its own parasitics.
     - sign-off timing of the ECO configuration
   * - 5
     - The last clip of a window could be held in the flag flop while the
       front branch is stopped, so a read after idle would miss it.
     - low
     - None needed: the rotator's output stage is 56 cycles after the
       filter's last read and the count takes two more edges, within the 64
       cycles that the branch stays open.
     - ``+test=clipped`` and ``+test=idle`` (count read once the input has stopped)
   * - 6
     - The cases table gave the node's copy after a refusal for a core reset
       as kept, while it is cleared in every ring cycle in which the node
       sees the core reset.
     - low
     - The table was corrected: the clear wins over a load.
     - ``+test=clipped``
   * - 7
     - The plan gave about 20 um from the counter to the return register,
       which is 25 um Manhattan.
     - low
     - Corrected. No timing effect.
     - the ECO layout's timing

Review of speed grade 1200
--------------------------

The plan of speed grade 1200 (revision 1 at 833 ps in release 1.0's
outline, pins and bump grid) was reviewed with the requirements, the grade's
specification and the plan alone, before the grade's first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan gave about 350 ps behind ``out_*`` and 475 ps ahead of
       ``in_*``. With its own deductions the figures are 833 - 458 - 25 - 40
       = 310 ps and 435 ps. If the tree's insertion (260 to 333 ps) were
       taken from the 310 ps, the outputs would arrive up to 73 ps late.
     - high
     - The figures are corrected. The port delays count from the mean clock
       arrival at the core registers (the constraints' ``at_mean_arrival``),
       so the insertion is not taken from them, and the plan says so. The
       port registers' own spread stays within 5% of the period.
     - sign-off's port budgets and port skew in every mode (g1full); the
       grade1200 layout's worst ``out_*`` slack at SS
   * - 2
     - The clock gate enable budget of about 500 ps ignored the derate,
       the clock OCV and the flop, and is about 320 ps with a 333 ps
       insertion.
     - medium
     - The budget is restated. Every enable is registered beside its gate.
     - setup at SS in func and capture (g1full)
   * - 3
     - An RTL patch for timing would add stages, which moves the last
       frame-store write towards the start of its read, the filter's start
       towards its limit, and the latency that the locked bench checks.
     - medium
     - The plan states that such a patch must update those constants and
       state its latency. No RTL patch was needed: the grade is revision 1's
       RTL unchanged.
     - the bench's runs on the grade's RTL, and ``make latency``
   * - 4
     - If the bench kept the 941 ps clock, the activity and with it the
       full-load power and drop would read about 11% low at 1.2 GHz.
     - medium
     - The bench takes the grade's period (``+period_ns=0.833``) in
       sign-off and in the own power runs, so toggles count at 1.2 GHz.
     - own power runs on grade1200 (full-load cell power against revision
       1's); sign-off's drop with the grade's memory loads (g1full)
   * - 5
     - At 1.2 GHz the slice's drop rises by about 13%, which leaves the chip
       less of the 3% at 1.25 times full load than release 1.0 did.
     - medium
     - None in the slice: the grade's limit is the specification's 2.4% per
       rail with the scaled memory loads. The integration notes give each
       grade's drop, so the chip's share can be set for the grade it takes.
     - sign-off's static IR on both rails (g1full)
   * - 6
     - Nothing held the M8 and M9 rails under the bumps to release 1.0's:
       the frozen table covers ports, pins, pin order and outline only.
     - medium
     - An own check, ``scripts/bump_rails.py``, compares every M8 and M9
       shape of VDD and VSS, the vias to and between them, the die area and
       the abstract's supply pins with release 1.0's, shape for shape. It is
       seen failing on a moved strap, a missing via, a wider strap and a
       moved pad.
     - ``make grade-own`` (bump-rails)
   * - 7
     - The interface document gave only 375 and 515 ps, did not mention the
       grade, did not say that both grades read the same IDCODE, and gave
       the latency in cycles only. The plan left out the utilization, the
       frozen table and the unchanged bench.
     - low
     - The interface document has a section Speed grades with the port
       delays, the rates, the latency in time and the IDCODE; the plan
       names the frozen table, the rail check and the unchanged bench.
     - reading of both documents

Review of release 1.1
---------------------

The review of release 1.1 found three faults in its tests and documents.
The first is split by mutant below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two draws of mutants in the rotator and the ring node left eight
       survivors in release 1.0's logic, and an older draw three more,
       which no run caught and no proof covered.
     - medium
     - A corner bench (``tests/bench/tb_ring_corners.sv``) runs beside the
       locked one as an extra bench of revision 1's configuration, and
       five enumeration proofs stand in ``make bench-proofs``, each seen
       failing on a changed model. No survivor stays open (rows 1k to 1m
       were closed in the review of release 1.2).
     - the rows below; draws with ``--seed 1``, ``--seed 2`` and the
       default seed on the rotator and the ring node
   * - 1a
     - bit 3 of WDATA inverted when a transfer is accepted
     - medium
     - ``+test=wdata``: WDATA keeps the last weight read through FLAGS
       writes and refused transfers
     - caught (seed 2)
   * - 1b
     - the delay behind the request synchronizer inverted
     - medium
     - ``+test=request_race``: a ring reset seen by the core 0, 1 and 12
       core edges after the request arrives; the write must not happen for
       0 and 1
     - caught (seed 2)
   * - 1c
     - the delay behind the acknowledge synchronizer bypassed
     - medium
     - ``+test=ack_race``: a core reset 1, 2, 3 and 6 ring cycles after the
       acknowledge; STATUS must read refused for 1 and 2 only
     - caught (seed 2)
   * - 1d
     - the SKIPPED copy loaded on ``pending && new_ack`` inverted
     - medium
     - ``+test=power_up``: every register starts at random, and SKIPPED
       and CLIPPED must read zero after the resets and a transfer
     - caught (seed 2)
   * - 1e
     - the SKIPPED copy loaded on ``pending && core_reset_seen`` always
     - low
     - Proof (``tests/bench/skipped_copy.py``): at 17 cells no block is
       skipped, so SKIPPED is always zero, and the copy reads the same
       from a start of zeros. No input makes a skipped block at 17 cells.
     - bench-proofs
   * - 1f
     - the reset value of the acknowledge toggle inverted
     - low
     - Proof (``tests/bench/ack_reset_value.py``): the toggle's reset and
       the held core reset change at the same core edge, so the ring takes
       no acknowledge from either value
     - bench-proofs
   * - 1g
     - the ``!weight_write`` term of the return register's clock enable
       held at 1
     - low
     - Proof (``tests/bench/return_gate.py``): the gate then only adds
       edges in which nothing loads
     - bench-proofs
   * - 1h
     - ``tag_hold`` loaded in every cycle
     - low
     - Proof (``tests/bench/rotator_tag.py``): the transform changes its
       tag only with a marker that carries a valid sample, so the output
       tag is the same
     - bench-proofs
   * - 1i
     - bit 2 of the reset hold count stuck at 0
     - medium
     - ``+test=reset_hold``: STATUS bit 2 with ``core_clk`` stopped 8 to
       64 edges after a core reset
     - caught (default seed)
   * - 1j
     - ``tag_hold[12]`` stuck at 0
     - medium
     - ``+test=odd_flags``: one frame with antennas 1, 3, 9 and 11 flagged
       and their even partners live, compared word by word with the
       reference model
     - caught (default seed)
   * - 1k
     - the reset value of the rotator's ``out_valid`` inverted
     - low
     - Proof (``tests/bench/rotator_valid.py``): the samples that the
       corner turn takes in and just after a core reset write only entry 0
       of lane 0 of its transpose hold, and the filter's schedule, run for
       all 65,536 flag words, sends lane 0 of a group before the group's
       store whenever the even antenna is live, so no stored word can
       differ. ``+test=frame_reset`` compares the frame after a core reset
       in mid-frame and passes with it, as it must. Seen failing with
       ``--odd-first``.
     - bench-proofs (default seed)
   * - 1l
     - found by a draw with ``--seed 1``: ``accept`` inverted as the load
       condition of the SKIPPED copy
     - low
     - Proof (``tests/bench/skipped_copy.py``): a copy loaded from
       ``return_skipped`` under any condition reads the same from a start
       of zeros, and no packet is accepted while a transfer is pending, so
       this copy is never loaded from any start. Seen failing with
       ``--no-refusal`` and ``--cells 16``.
     - bench-proofs (seed 1)
   * - 1m
     - found by a draw with ``--seed 1``: ``~bist_active`` held at 1 at the
       input stage's take enable
     - low
     - ``+test=memory_test``: samples stream through a memory test started
       in mid-frame; no word may leave before the core reset that must
       follow, and the frame after it is compared with the reference model
     - caught (seed 1)
   * - 2
     - The README gave the CI time as about 7 minutes in one place and
       12.4 minutes in another.
     - low
     - Stated once, with the run that measured it, now in the record of
       releases (section CI times).
     - reading of the README and the record of releases
   * - 3
     - The README's opening must say which grade and revision the chip
       takes, also once the speed grade is released.
     - low
     - The opening names revision 1 in grade 1062 for a 33.2 MHz band and
       in speed grade 1200 for a 37.5 MHz band.
     - reading of the README

Review of release 1.2
---------------------

The review of release 1.2 asked for the last three survivors of release
1.0's logic, the corner bench at the grade's period, and the cause of the
grade's lower VSS drop.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three mutants of release 1.0's logic still survived (Review of
       release 1.1, rows 1k to 1m).
     - medium
     - Two proofs and one run, rows 1k to 1m above.
     - bench-proofs; ``+test=memory_test``
   * - 2
     - The corner bench placed its core edges for 941 ps and refused any
       other period, so speed grade 1200's configuration could not run it.
     - medium
     - Every placement is derived from ``+period_ns``. The bench refuses
       periods outside 750 to 1,939 ps, where its races would no longer
       test what they say. It is an extra bench of the grade's, the
       spare-cell layout's and revision 2's configurations as well, the
       last with ``+revision=2``. The mutants of rows 1a to 1d, 1i, 1j and
       1m are caught by the same runs at 833 ps.
     - so_1200_bench (all eight runs at 833 ps); so_spares_bench;
       so_rev2_full
   * - 3
     - Grade 1200's VSS drop (1.75%) read below revision 1's (1.86%)
       although its memory loads are 13% higher, and the integration notes
       took that for more room left to the chip.
     - low
     - The cause is a local peak in revision 1: 45 cells on the two top VSS
       rails between filter memories 0 and 1, against 19 in the grade.
       With those cells unloaded the grade reads 12% more, as at every
       memory. runs/grade1200.rst, section Supply drop, gives the figures,
       and the integration notes no longer credit the grade with a lighter
       load.
     - ``scripts/drop_compare.py`` on release12's two sign-off folders

Review of the spare-cell layout and revision 2
----------------------------------------------

The plan of the spare-cell layout and revision 2 was worked through against
the requirements and the released specification, in one round, before it
was filed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every spare group holds a scan flop outside the chains, and the own
       scan check failed on any scan flop on no chain; a flop stitched into
       a chain of 1,132 would break the rule that lengths differ by at most
       one.
     - medium
     - The spare stage writes the list of spares, and the scan check leaves
       the listed flops out and prints their count. A spare flop put to use
       joins a chain of 1,131.
     - the own scan check on spares1 (61 spare flops left out, 9,053 flops
       in chains of 1,131 or 1,132) and on rev2
   * - 2
     - A second synchronizer for STATUS bit 3 would cost two spare flops,
       and case analysis would hide it from sign-off's crossing search.
     - medium
     - Bit 3 reads the ring node's existing copy, the one that refuses
       transfers, through a few gates in the read path.
     - bist_window, bist_resets and refusals in revision 2's bench
       (so_rev2_full)
   * - 3
     - In revision 1's ECO the stage marked 931 nets and 1,239 were routed
       again, because the router moves neighbours and clock trunks.
     - medium
     - The changed nets are routed with every other net held as special
       wiring, and spliced into the layout. nets_rerouted is a goal equal
       to the 38 nets that the stage marks.
     - sign-off's frozen check with base layers and V5 to M9, and the
       goal (so_rev2_full)
   * - 4
     - The ring's ID register is the same in revisions 1 and 2, so a ring
       host on revision 1 reads bit 3 as 0 during memory test.
     - medium
     - The interface defines bit 3 from IDCODE version 2 and reads 0
       before it, and the integration notes say that a ring host learns the
       revision from IDCODE or from the chip's own record.
     - reading of the interface and the integration notes

Review of revision 2
--------------------

Before the patch, one reviewer had only the requirements, the plan, the
specification and the text of the change, and worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ring's copy rises 8 to 24 ns after the memory test starts, and
       the core decides on the running flag itself when it takes a request
       about 3.8 ns after it is sent. A transfer accepted in that window ends
       refused with bit 1, while bit 3 still read 0, so bit 3 and a refusal
       can disagree for up to three ring cycles.
     - medium
     - The interface states the window and the byte at which each cause is
       sampled. The model takes both outcomes inside the window and nothing
       outside it.
     - ``+test=bist_window``: a STATUS read and a weight read at the same
       ring edge, edges 47 to 52 and 469 to 474; bit 3 rises at edge 50,
       transfers at 48 and 49 end refused by the core (STATUS 0x000A)
   * - 2
     - After a short core reset, or a memory test that has just ended, a
       host's next STATUS read on a ring of twelve can find no bit set, and
       bits 3 and 2 can read 00 or 11 for one ring cycle when a core reset
       ends a test.
     - medium
     - The interface states the rule: bit 3 set means memory test, bit 2
       set means a core reset, neither means that the cause has passed and
       the transfer can be sent again; bit 3 carries no meaning while bit
       2 is set.
     - ``+test=refusals`` (0x0008 against 0x0004, 0x000A against 0x0006
       then 0x0002) and ``+test=bist_resets``
   * - 3
     - The plan named no crossing that carries memory test into the ring
       domain. A copy of the TAP's start level would hold bit 3 for as long
       as Run-Test/Idle, not for the 3,593 cycles of the test.
     - medium
     - The source is the core's running flag, ``u_mbist.active_q``, through
       ``u_ring.u_bist_sync``; the interface names both. A core reset ends
       the test and clears bit 3.
     - sign-off's crossing check (so_rev2_full); ``+test=bist_resets``,
       a core reset in mid-test with MBIST_RUN still selected
   * - 4
     - No ring register differs between revisions 1 and 2 while no memory
       test runs, so a ring host cannot learn the revision.
     - medium
     - The integration notes say that the revision comes from IDCODE
       through the TAP or from the chip's record, and that bit 3 is unknown
       unless the version field is 2.
     - ``+test=idcode``; reading of the integration notes
   * - 5
     - Rebuilding ``read_word[3]``'s whole input cone, as revision 1's ECO
       did, takes 35 to 45 gates, the spares of about ten groups.
     - medium
     - The metal-only stage keeps the old cone and adds the term, from nets
       found by function, and fails if a gate behind an old next state
       binds more than 25 um away (40 um for the others).
     - the binding table in runs/rev2.rst; equiv and rtl (so_rev2_full)
   * - 6
     - Grid points that fall inside a memory leave registers up to 25 um
       from a group.
     - medium
     - Such points move 2 um beyond the memory's nearest edge that faces
       standard cells. ``scripts/spare_reach.py`` fails the stage over
       18 um.
     - spares1: worst register 16.4 um from a group
   * - 7
     - A spare flop put to use but left unstitched would stay on the fixed
       list and pass the scan check unnoticed.
     - medium
     - Every metal-only stage writes the list of the spares it left, and
       the scan check fails on a listed flop whose clock is not tied.
     - the self-test "a listed spare flop on a clock"; rev2's list of 533
   * - 8
     - The interface said that both grades read the same IDCODE, and its
       revision table had no row for revision 2.
     - low
     - The grade table gives 0x2DA55001 for grade 1062 and 0x1DA55001 for
       grade 1200; the revision table has revision 2, and the integration
       notes list every layout with its IDCODE.
     - ``+test=idcode``; reading of the documents
   * - 9
     - "8 chains of equal length" is false after revision 1, whose 49 new
       flops make the total odd.
     - low
     - The interface gives chains of 1,131 or 1,132 flops.
     - the own scan check's lengths

Review of revision 3
--------------------

Before the RTL was patched, one reviewer had only the requirements, the
specification and the plan of the changes, and worked wake-up after idle, a
flag change in mid-window, a core reset in mid-window with the gates closed,
scan shift and capture, memory test and the drain of a window's last live
path through it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan priced each removed cycle at the unit's mean power per open
       cycle, data included. Priced at clock power alone, the four gates save
       about 0.25 mW at partial load, which leaves about 46.0% against the
       target of 45.0%.
     - high
     - Revision 2's own breakdown settles the price: at partial load the
       filter, transform and rotator draw 55.3%, 56.0% and 55.5% of their
       full-load power above idle, while the branch is open in 56.3% of
       cycles and 50% are live, so an open cycle without valid data costs
       84% to 95% of a live one. Flop clock power dominates, and invalid data
       keeps toggling through the transform's delay lines and into the
       rotator's multipliers. The estimate stands at about 0.6 mW, with
       little margin, and a second attempt is planned if the measured figure
       misses.
     - the own power check and the breakdown on revision 3's final netlist
       (runs/rev3.rst)
   * - 2
     - The plan's own estimate adds about 0.02 mW at full load, against a
       target of no rise, and the new synthesis and layout move the figure
       by more than that. Paths between the four units now cross separate
       subtrees below the root.
     - medium
     - The four gates stand in the root cluster, as the release's three do,
       so each subtree starts beside the root and the tree is balanced as
       one clock. Full-load power is measured against revision 2's result,
       and the flow may recover power on paths with slack, with the run
       record giving the reason. A parent front gate over the four was
       weighed and not taken, because it keeps the front tree open over the
       union of the spans.
     - the own power check's full-load comparison, sign-off's power_mw goal
       and hold at FF in every mode
   * - 3
     - With the wide types in alternate columns of a 25 um grid, a register
       midway between two such columns is 28 um from the nearest of them.
     - low
     - The wide types stand in a checkerboard and then in the group nearest
       any register still over 25 um away. The stage fails if any type is
       farther than 25 um from a register.
     - ``scripts/spare_reach.py --type-limit 25`` in the spare stage

Review of the compact outline
-----------------------------

Before it was laid out, the plan of the compact derivative was worked
through by one reviewer against the requirements, the released
specification and integration notes, revision 3's run record and the
floorplan scripts. The plan first had an outline of 165.132 um. Rows 6 to 9
were found while the floorplan was derived and laid out, and rows 10 and 11
by the first whole sign-off of the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 165.132 um the first placement is 70.5% of the core. The free
       site beside every cell adds about 1,370 um2, so the padded density
       rises from about 36% to 58% against a placement target of 0.62.
       The CMAC array loses most of its width, and the cells added after
       placement find no room near the memory pins.
     - high
     - The outline widens to 168.048 um (row 2). The plan gives an area
       budget and padded density for each region and the room in the pin
       channels, and detailed routing starts only with no overflow at
       global route.
     - the region budgets and the first global route with its map
       (runs/compact.rst); so_compact4rec
   * - 2
     - 165.132 um holds only 3 bump columns, 6 bumps a rail, so revision 3's
       1.57% on VSS becomes about 2.09% and run14's 1.86% becomes 2.48%,
       over the 2.4% limit.
     - high
     - 168.048 um (3,112 sites) is the narrowest outline with 4 bump
       columns, each footprint 1.024 um inside the edges. The drop is
       measured on the first placement, and the integration notes give the
       chip's remaining share.
     - the drop table in doc/plan.rst, section Compact outline; sign-off's
       drop check (so_compact4rec)
   * - 3
     - A share target of 45.0% with full load at most revision 3's fails
       when the CMAC array saves 0.25 mW at full load (13.956 / 31.002 =
       45.02%), although every load draws less.
     - medium
     - The targets are in mW at each load, at most revision 3's, with the
       specification's shares as limits and the partial share reported
       beside revision 3's.
     - the own power check with ``--reference-partial`` (compact4)
   * - 4
     - [frozen] keeps ports and pin order but sees no height, so in_* at
       y = 110 um would pass while the chip's routes no longer meet them.
     - medium
     - Every west and east pin keeps release 1.0's layer and height, from
       a table generated from release 1.0's final DEF, and an own check
       compares them.
     - ``make pin-heights`` in the own checks, seen failing on a moved pin
       and on a pin on another layer
   * - 5
     - ``make twelve`` checks the release's row, alternately R0 and MX at
       250 um, which the compact abstract also passes, so the upright row
       at 200 um is never checked.
     - medium
     - A reference row of its own for the compact abstract, with the
       release's alternating row at 200 um among its failing cases.
     - ``make twelve`` with views/compact
   * - 6
     - With the south pins in the gap of the south row, their nets reach
       the TAP in C2's channel across O0 on M6 along the die's edge, and
       global routing overflowed there by one track (compact1).
     - medium
     - The south pins stand in C2's channel, beside the TAP, in their
       order.
     - the first global route of compact2 and compact3, no overflow
   * - 7
     - At the release's placement density of 0.62 the narrower core spreads
       each gated group wider, and the clock tree drew 0.466 mW more than
       revision 3's at full load, so all three loads exceeded revision 3's
       (compact2).
     - high
     - The placement density is 0.74, where the tree and the wires are
       shorter than revision 3's.
     - the own power check and the breakdown on compact4
   * - 8
     - Six types in every group and nine in half of them on a 25 um grid
       put 1.4% of the placed cells into spares, and fewer groups leave a
       register more than 18 um from its nearest group.
     - low
     - Every group holds all fifteen types on a 28 by 25.6 um grid, and a
       group stands only where it is some register's nearest. A register
       may lie up to 25 um from a group or a type.
     - the spare stage and ``scripts/spare_reach.py`` (compact4: 495
       spares, 1.05%, 21.4 um)
   * - 9
     - The flow's drop analysis of the placement, with sign-off's sheet
       resistances too, reads VSS well below sign-off (0.84% against 1.57%
       on revision 3), so it cannot choose the rail of the south-west bump.
     - low
     - Both choices were routed and judged by sign-off's drop check. VSS
       keeps the south-west bump (1.47% against 1.66% on the worse rail).
     - so_compact2a and the drop run of compact2v
   * - 10
     - The compact placement gives ``ring_in_data[5]`` a port buffer, whose
       name kept the bus bit's brackets. The parasitics read them as an
       index, so two nets had none, and sign-off's power and drop checks
       could not run (compact3).
     - medium
     - Port buffers and their nets take underscores for the brackets.
     - sign-off's parasitics, power and drop checks (so_compact4rec)
   * - 11
     - The scan enable tree met the 0.32 ns slew limit on the estimate and
       reached 0.329 ns once extracted (compact3).
     - low
     - The compact layout's repair at global route keeps 10% of each slew
       limit in hand.
     - sign-off's electrical check (so_compact4a, so_compact4rec)

Review of revisions 4 and 5
---------------------------

After the repair was written and laid out, one reviewer had the interface,
the specification's section Revisions 4 and 5 and the patched RTL, and ran
the ring node of revisions 1, 3, 4 and 5 in a unit bench of its own with
synchronizer metastability and sweeps of reset and transfer phases. That
bench is not part of the project. The repair itself held at both core
periods in every case it ran: no transfer reported refused for a core reset
was performed after it, and no FLAGS read returned a mix of two words.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A FLAGS write is accepted, the core takes it, and a ring reset falls
       before the ring acts on the acknowledge. The ring forgets the
       transfer, so the copy keeps the word before the write while the core
       holds the new one, until the next completed transfer. Revision 3
       read the new word.
     - medium
     - Mended in revisions 4 and 5: the copy loads at every acknowledge
       that the ring sees outside a core reset, also during and after a ring
       reset, so it takes the flags of a write that the core performed after
       the ring forgot it (the specification, section Flags read). After a
       ring reset of at least one ring cycle, FLAGS reads the core's flags
       from the first packet on.
     - the corner bench's cut_flags run, at both core periods, which fails
       on revisions 4 and 5 before the mend
   * - 2
     - At power-up ``ring_clk`` starts only after the core reset and its 32
       held cycles have ended. Nothing clears the copy, which holds its
       power-up word while the core's flags are zero.
     - medium
     - The interface asks ``ring_clk`` to run through the core reset at
       power-up and the 32 cycles after it, and gives FLAGS as undefined
       until a transfer completes otherwise.
     - no test in the project; the review's bench showed it with random
       starts
   * - 3
     - A pulse on ``ring_rst_n`` too short to reach the core's synchronizer
       of the ring reset clears ``req_toggle``, and the core takes the
       toggle's fall for a request and performs the held request again, or
       one that a register read's data bytes overwrote. The review ran it on
       revisions 4 and 5. The code it rests on is the same in the earlier
       revisions, so the fault is older than the repair.
     - low
     - Not mended here. Taking the core's copy of the ring reset from the
       parser's reset, which lasts at least one ring cycle, would close it,
       at the cost of a layout of each revision.
     - open (README)
   * - 4
     - The plan's margin for the core's reload counted 37 core cycles where
       the span is 36 and placed the synchronizer's cycles after the wrong
       edge: the margin is 3.5 ns at 833 ps and 7.1 ns at 941 ps, not 4.3
       and 8.0 ns.
     - low
     - The specification's section Refused transfers gives the corrected
       figures. The conclusion stands, since the toggle's path is bounded
       to one core period.
     - the corner bench's short_reset run at both periods
