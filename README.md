# dassie-corr

dassie-corr is one slice of a radio-telescope FX correlator ASIC in ASAP7 at
1.0625 GHz, or at 1.2 GHz in its speed grade 1200. It takes one coarse band of all 32 signal paths of a 16-antenna,
dual-polarized station, splits each path into 32 channels with a 4-tap
polyphase filter and a 32-point FFT, applies a per-path, per-channel complex
weight, turns the data around in a rotating frame store, and forms all 544
correlation products of every channel over 16 spectra in 17 complex
multiply-accumulate cells. A byte-wide register ring configures it, and an
IEEE 1149.1 port reaches scan and memory test. It holds 12 SRAM macros and
about 52,000 placed cells, and is placed twelve times on the chip.

![spares1, the spare-cell layout of grade 1062: standard cells by unit, the memories, the pin sides and the 61 spare groups framed (make spares-picture)](runs/spares1.png)

The chip takes, in grade 1062 at 1.0625 GHz for a 33.2 MHz coarse band,
revision 2 on the spare-cell layout (rev2): revision 1's routed layout with
549 spare cells added (spares1, the grade's mask set), on which revision 2
shows a running memory test in STATUS bit 3 and sets the IDCODE to
0x2DA55001 with metal alone (doc/plan.rst, sections Spare cells and
Revision 2; runs/rev2.rst). In speed grade 1200 at 1.2 GHz for a 37.5 MHz
band it takes revision 1 (grade1), a layout of its own without spares in
the same outline, pins and bump rails (runs/grade1200.rst). Revision 1
itself (eco1) is release 1.0 with the clip count CLIPPED and IDCODE
0x1DA55001 made as an ECO (runs/eco1.rst). doc/integration.rst says which
mask set and views go with which band and which masks revision 2 changes.

Release 1.3 is signed off (release13, below): `make signoff
SIGNOFF_FLAGS=--release` over all five configurations (release 1.0,
revision 1, speed grade 1200, spares1 and revision 2) from a clean checkout
of a9ee4f4 with an empty build folder ended in SIGNOFF PASS for each, and
the own checks passed on all five layouts. The spare-cell layout and
revision 2 had first been signed off on whole runs of their own:
so_spares_full at 7b939c9 and so_rev2_full at ca5bc55, both SIGNOFF PASS.

The table gives the figures of the layout that the chip takes in each
grade. Revision 2's sign-off figures come from so_rev2_full and the own
checks on rev2; the grade's from g1full at 212f8b5 (its record from g1rec)
and the own checks on grade1. Release13 gave the same figures for both
layouts, but for the mutants, of which a release counts only those that
the design's own bench catches (28 of 30 and 19 of 20), and for the
grade's rtl check, which left 90 of 29,111 points to random cycles, not
597.

| Target | Required | Grade 1062: revision 2 on spares1 (rev2) | Speed grade 1200: revision 1 (grade1) |
|---|---|---|---|
| Throughput | 1,062 dumps per 1,000 cycles | 1,062.5 (so_rev2_full) | 1,062.5, 1,275 million a second (g1full) |
| Setup at SS, 0.63 V, 100 C, routed | 0 ps or better at the grade's period | +63.7 ps at 941 ps, every mode (so_rev2_full) | +30.7 ps at 833 ps, every mode (g1full) |
| Hold at SS and FF, routed | 0 ps or better | +7.3 ps at FF, every mode (so_rev2_full) | +7.9 ps at FF, +22.4 ps at SS, every mode (g1full) |
| Port registers' clock arrival | within 5% of the period of the mean | 8.7 ps of 47.1 ps (so_rev2_full) | 9.8 ps of 41.7 ps (g1full) |
| Utilization | 54% at first placement | 54.02% (run14), 56.33% routed with the spares (own check on rev2) | 54.09% at the floorplan, 56.71% routed (own check on grade1) |
| Placed cells | about 52,000 | 52,884 with the 549 spares, and 5,570 taps (own check on rev2) | 54,726 and 5,570 taps (own check on grade1) |
| SLVT share | at most 35% | 5.7% (own check on rev2) | 8.4% (own check on grade1) |
| Static IR drop at full load | at most 2.4% per rail | VSS 1.86%, VDD 1.23% (so_rev2_full); estimate | VSS 1.75%, VDD 1.15% with the memory loads at 1.2 GHz (g1full); estimate |
| Idle cell power | at most 15% of full load | 6.1% (own check on rev2); estimate | 6.2% at 1.2 GHz (own check on grade1); estimate |
| Partial-load cell power | at most 50% of full load | 46.9% (own check on rev2); estimate | 47.3% at 1.2 GHz (own check on grade1); estimate |
| Power at full load | (figure) | 79.8 mW at TT, sign-off's model (so_rev2_full); cells 31.5 mW by the own check; estimate | 91.0 mW at TT, sign-off's model (g1full); cells 37.2 mW by the own check; estimate |
| Footprint | release 1.0's ports, pins, pin order, outline, bump rails | frozen against spares1: 0 changes to base layers, ports, pins, pin order, outline and V5 to M9 (so_rev2_full); M8 and M9 rails, vias and pads equal release 1.0's (own check) | frozen: 0 changes (g1full); M8 and M9 rails, vias and pads equal (own check) |
| Metal-only change | no cell added, removed, moved or resized | 0 of each; 38 nets routed again, as the stage marked; masks V1 to M5 (so_rev2_full) | (a layout of its own) |
| Spare cells | about 1%, every register within about 18 um of a group | 549 in 61 groups, worst register 16.4 um away (spares1); spares1 signed off with no cell of eco1 moved, resized or removed (so_spares_full) | none |
| Equivalence, final netlist to synthesis and RTL | pass | pass; 593 of 29,111 RTL points on random runs (so_rev2_full) | pass; 597 of 29,111 RTL points on random runs (g1full) |
| Bench, on RTL and on both netlists | all runs pass | 12 runs with revision 2's five, the back-branch and the corner bench; gatesim 24 of 24 (so_rev2_full) | the same runs at 833 ps; gatesim 24 of 24 (g1full) |
| Coverage | 90% of lines and branches | 99.4%, 96.8% (so_rev2_full) | 99.4%, 96.7% (g1full) |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 (so_rev2_full) | 29 of 30 and 20 of 20 (g1full) |
| DRC, LVS, routing | clean | 0 violations, 0 opens or shorts (so_rev2_full) | 0 violations, 0 opens or shorts (g1full) |
| Scan, memory test and TAP on the final netlist | pass | 9,053 flops in 8 chains of 1,131 or 1,132, the 61 spare flops outside them (own check on rev2) | the same chains (own check on grade1) |

The drop and every power figure rest on the memories' typical-only views and
their stated loads, so they are estimates; so are the timing paths through
the memories. runs/runs.rst lists every run, runs/closure.rst records how
release 1.0's figures were reached, runs/eco1.rst the ECO,
runs/grade1200.rst the speed grade and runs/rev2.rst the spare cells and
revision 2, with runs/held_route.rst the proof of its routing on a stand-in
change. runs/grade1200.png shows grade1 and runs/units.png eco1 as the
picture above shows spares1; runs/drop_vss.png and runs/drop_vdd.png map
release 1.0's drop, and runs/power_breakdown.rst splits its cell power by
unit and group.

## Closed and open

Release 1.3 (release13) signed off all five configurations together, with
the release bars, from a clean checkout. The spare-cell layout added 549 spares to revision 1's routed layout
without moving, resizing or removing a cell, and its flow timing equals
revision 1's (runs/rev2.rst). Revision 2 was made on it with metal alone:
16 spares bound within 27 um, 38 nets routed again on M2 to M5 with every
other net held, the masks V1 to M5 changed and the base layers and V5 to M9
held, as sign-off's frozen check and its nets_rerouted goal confirm. Speed
grade 1200 closed at 833 ps without a change of the RTL, the floorplan or
the flow's settings (runs/grade1200.rst). The last three survivors of
release 1.0's logic in the rotator and ring node draws are closed, two by
proofs and one by a run, and the corner bench runs in every configuration
of revision 1 and 2, at 941 and 833 ps.

Open and thin:

- Revision 2's first binding left two ring-node nets over sign-off's slew
  limit; the present one reads 263 and 260 ps of 320 ps in the flow's
  timing on those nets, a margin of some 60 ps.
- Hold is +7.3 ps at FF in revision 1 and 2, from the filter's sum to the
  transpose store, and +7.9 ps in the grade, on a scan link between
  neighbouring flops of the rotator.
- The grade's setup margin is +30.7 ps, 3.7% of its period, against 7.0%
  for revision 1.
- The rtl check proves all but about 595 of 29,111 points in every
  configuration (90 in the grade's run in release13); those, in the
  transform's multipliers, rest on 20,000 random cycles.
- At a release only the design's own bench counts for mutants: 93.3% and
  95.0% in every configuration, against 85% and 70%. The two survivors are
  the back-branch request's mutants, 19 and 98 in release 1.0's draw and 19
  and 99 in revision 1's and the grade's; the back-branch bench catches
  them in every other run.
- Six mutants of the rotator and ring node draws still count as survivors
  in sign-off's draw, because they rest on the proofs of `make
  bench-proofs`, which show that no output can differ, rather than on a
  failing run (doc/design_review.rst, section Review of release 1.1).
- Sign-off's random draw of mutants lands on neither line that revision 2
  changes; tests/bench/rev2_mutants.sh shows each of five hand mutants of
  the change failing a run, outside sign-off.
- The spare types that stand in a third of the groups (AOI21, OAI21, AO22,
  XOR2, XNOR2, the x4 buffer, the x3 inverter, the hold cell) are 34 to
  56 um from the farthest register; revision 2 used only the types that
  every group holds.
- On a netlist the tap run measures one chain under CHAIN, and the own scan
  simulation shifts every chain and checks 75 captures; the capture pulses
  are not counted on a netlist.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Hand-off views

`make views` writes, from the final layout of `BUILD`, the timing model at
SS and at FF and the constraints of each mode, each in a session of its own,
the abstract with the bump pads as supply pins, and the full-load power at
TT. `make eco-views`, `make grade-views`, `make spares-views` and `make
rev2-views` do the same for revision 1, speed grade 1200, the spare-cell
layout and revision 2. Each set stands in its folder, and sign-off compares
each with its build:

| View | Grade 1062, revision 2 | Speed grade 1200 | Spare-cell layout | Revision 1 | Release 1.0 |
|---|---|---|---|---|---|
| Abstract | views/rev2/dassie_corr.lef | views/1200/dassie_corr.lef | views/spares/dassie_corr.lef | views/eco1/dassie_corr.lef | views/dassie_corr.lef |
| Timing model, SS and FF (no driving cell in the arcs) | views/rev2/dassie_corr_SS.lib, _FF.lib | views/1200/... | views/spares/... | views/eco1/... | views/dassie_corr_SS.lib, _FF.lib |
| Constraints of each mode | views/rev2/dassie_corr_func.sdc, _shift, _capture, _mbist | views/1200/... | views/spares/... | views/eco1/... | views/dassie_corr_func.sdc and the others |
| Full-load power at TT by group | views/rev2/dassie_corr_power.txt | views/1200/... (1.2 GHz) | views/spares/... | views/eco1/... | views/dassie_corr_power.txt |
| GDS, final netlist, parasitics | build/rev2/6_final.gds, .v, .spef | build/grade1200/... | build/spares1/... | build/eco1/... | build/flow/... |

The kit's extraction rules have one corner, so one SPEF serves SS and FF.
The abstracts of all five are the same file, byte for byte, and every
grade 1062 layout's constraints equal release 1.0's. doc/integration.rst
tells the chip team which layout and revision to take in each grade, which
masks revision 2 changes, how the ring, the TAPs, clocks and resets join,
the port budgets, insertion delay, power and supply share; `make twelve
LEF=views/rev2/dassie_corr.lef` places an abstract twelve times and checks
pads, ring ports and overlap.

## RTL freeze and outline

The RTL was frozen at 800ff6c and changed once before release 1.0, at
5a90b88, where runs/power_breakdown.rst called for clock gates on six
register groups. Release 1.0's RTL and bench are now locked, and revision 1
changes them only through the patches of eco/ (eco/rtl.patch, eco/tb.patch,
eco/model.patch), which `make eco-sources` applies to a copy in the build
folder; eco/design.json names that copy. Speed grade 1200 is synthesized
from the same copy (grade1200/design.json), with no RTL change of its own.
Revision 2's patches (rev2/rtl.patch, rev2/tb.patch, rev2/model.patch) are
applied after revision 1's by `make rev2-sources`, and rev2/design.json names
that copy. The outline is fixed and stands in the limits as a goal:

| Die | Width | Height | Area |
|---|---|---|---|
| dassie_corr | 215.136 um | 179.280 um | 38,569.6 um2 |

The core equals the die. 12 memories take 13,645.8 um2 of it.

## Release 1.3

| Item | Value |
|---|---|
| Commit | a9ee4f4 (later commits add `make layout-sums` and change documents only) |
| Run | release13: `make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout with an empty build folder and an empty HOME, 140 minutes |
| Verdict, release 1.0 configuration | SIGNOFF PASS with the release bars: 30 passed; frozen, antenna, levels and faults not applicable; record 16 of 16 |
| Verdict, revision 1 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; record 16 of 16 |
| Verdict, speed grade 1200 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; record 16 of 16 |
| Verdict, spares1 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; record 16 of 16; frozen against eco1 and its goals (488 cells added, 61 nets rerouted, none moved, resized or removed) met |
| Verdict, revision 2 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; record 16 of 16; frozen against spares1 (base layers, ports, pins, pin order, outline, V5 to M9) and its goals (38 nets rerouted, no cell added, removed, moved or resized) met |
| Layout | the views of all five layouts equal the committed ones byte for byte (sign-off's rebuilt check, and a file compare of every view); the earlier builds were no longer on this machine, so their DEFs were not compared; runs/release13_sums.txt gives the sha256 of each layout's final DEF and netlist (`make layout-sums`) |
| Own checks | pass on all five layouts, run beside the sign-off: power ratios, SLVT, four-state reset, utilization, bump feed points, scan through every chain (the 61 spare flops left out in spares1 and revision 2), memory test and TAP on the netlist, self-tests, and for the grade, spares1 and revision 2 their bump rails against release 1.0's |

| Figure (release13) | Release 1.0 | Revision 1 | Grade 1200 | spares1 | Revision 2 |
|---|---|---|---|---|---|
| Setup, worst mode and corner | +65.6 ps | +65.4 ps | +30.7 ps | +65.4 ps | +63.7 ps |
| Hold, worst mode and corner | +7.3 ps | +7.3 ps | +7.9 ps | +7.3 ps | +7.3 ps |
| Port registers' clock arrival, worst | 8.3 ps | 8.6 ps | 9.8 ps | 8.6 ps | 8.7 ps |
| Drop VSS, VDD (estimate) | 1.86%, 1.23% | 1.86%, 1.23% | 1.75%, 1.15% | 1.86%, 1.23% | 1.86%, 1.23% |
| Power at TT (estimate) | 79.7 mW | 79.8 mW | 91.0 mW | 79.8 mW | 79.8 mW |
| Coverage, lines and branches | 99.3%, 96.5% | 99.4%, 96.7% | 99.4%, 96.7% | 99.4%, 96.7% | 99.4%, 96.8% |
| Mutants under the release bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| rtl points on random cycles | 598 of 28,964 | 595 of 29,111 | 90 of 29,111 | 595 of 29,111 | 593 of 29,111 |

The chip takes revision 2 on spares1 in grade 1062 and revision 1 (grade1)
in speed grade 1200. Misses that stand, each within its bar: at a release
only the design's own bench counts for mutants, so the back-branch
request's mutants (19 and 98 in release 1.0's draw, 19 and 99 in the
others) count as survivors, though the back-branch bench catches both in
every other run; mutant 2 survives every bench, and the enumeration of
tests/bench/slot_compare.py shows that no reachable state tells it apart;
and the rtl points above rest on 20,000 random cycles. Power, drop and memory timing are estimates.

## Release 1.2

| Item | Value |
|---|---|
| Commit | b62c7ce (later commits change documents only) |
| Run | release12: `make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout with an empty build folder, 132 minutes |
| Verdict, release 1.0 configuration | SIGNOFF PASS with the release bars: 30 passed; frozen, antenna, levels and faults not applicable; figures within 2% of the record |
| Verdict, revision 1 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; figures within 2% of the record |
| Verdict, speed grade 1200 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; figures within 2% of the record |
| Layout | release 1.0 byte for byte the DEF and netlist of run14, revision 1 byte for byte the DEF of eco1, speed grade 1200 byte for byte the DEF of grade1; views equal the committed ones |
| Own checks | pass on all three layouts, run beside the sign-off: power ratios, SLVT, four-state reset, utilization, bump feed points, scan through every chain, memory test and TAP on the netlist, self-tests, and for the grade its bump rails against release 1.0's |

The chip takes revision 1, in grade 1062 or in speed grade 1200. Misses that
stand, each within its bar, are those of release 1.0 below: at a release only
the design's own bench counts for mutants, so mutants 19 and 99 survive in
both grades' configurations (28 of 30 and 19 of 20), and 595 (revision 1)
and 597 (grade 1200) of 29,111 rtl points rest on random cycles.

## Release 1.1

| Item | Value |
|---|---|
| Commit | f22bd17 (later commits change documents only) |
| Run | release11: `make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release` in a clean checkout with an empty build folder, 89 minutes |
| Verdict, release 1.0 configuration | SIGNOFF PASS with the release bars: 30 passed; frozen, antenna, levels and faults not applicable; figures within 2% of the record |
| Verdict, revision 1 configuration | SIGNOFF PASS with the release bars: 31 passed; antenna, levels and faults not applicable; figures within 2% of the record |
| Layout | release 1.0 byte for byte the DEF and netlist of run14; revision 1 byte for byte the DEF of eco1; views equal the committed ones |
| Own checks | pass on both layouts, run beside the sign-off: power ratios, SLVT, four-state reset, utilization, bump feed points, scan through every chain, memory test and TAP on the netlist, self-tests |

The chip takes revision 1. Misses that stand, each within its bar, are those
of release 1.0 below, with 595 of 29,111 rtl points on random cycles in
revision 1.

## Release 1.0

| Item | Value |
|---|---|
| Commit | e72a061 (later commits rebuild the same layout, byte for byte) |
| Run | release1: `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean checkout with an empty build folder, 52 minutes |
| Verdict | SIGNOFF PASS, release bars: 30 passed; frozen, antenna, levels and faults not applicable |
| Layout | byte for byte the DEF, netlist and synthesis of run14; views equal the committed ones |
| Own checks | pass on run14: power ratios, SLVT, four-state reset, utilization, bump feed points, scan through every chain, memory test and TAP on the netlist, self-tests |

Misses that stand, each within its bar:

- At a release only the design's own bench counts for mutants, so mutants 19
  and 98 count as survivors there (28 of 30 and 19 of 20, against 85% and
  70%); the back-branch bench catches both in every other run.
- Mutant 2 survives every bench; the enumeration of tests/bench/slot_compare.py
  shows that no reachable state tells it apart.
- 598 of 28,964 compare points of the rtl check, in the transform's
  multipliers, rest on 20,000 random cycles and are not proved.
- Power, drop and memory timing rest on the memories' typical-only views and
  are estimates.

## Use

`make ci` is the test command: the reference model, the unit tests, the
slot-compare proof, the sign-off bench with coverage and mutants, the flow
through placement with its checks (`make ci-flow`: synthesis, floorplan,
placement, the early sign-off run, equivalence, every mode's constraints and
the floorplan check), and the same flow for speed grade 1200 without the
early run (`make grade-ci-flow`). `.ci/run` calls it as `make -j 5
--output-sync=target ci`, so the bench runs beside the flows and each step's
log is printed whole when the step ends. The bench's sign-off run takes 10
cores (`BENCH_THREADS`) and the early run 12 (`EARLY_THREADS`), and the
bench's configuration is `BENCH_CONFIG`, which defaults to revision 1's
(`signoff/dassie_corr_eco1.toml`). `bash .ci/run` in a clean clone of
1e98347 with an empty HOME took 8 minutes on this machine (ci15), and
16.3 minutes at 303bc99 beside a whole sign-off run (ci13). It also runs the splice of a metal-only change
on each fault of a small pair of layouts (`make splice-test`).

`make signoff` builds, from a clean checkout, release 1.0's layout to the GDS
and its views (about 10 minutes with 8 layout threads on this machine), then
revision 1 by `make eco` (about 2 minutes), speed grade 1200 by `make grade`
(about 5 minutes), the spare-cell layout by `make spares` (about 3 minutes)
and revision 2 by `make rev2` (about 4 minutes), each with its views. For
each it runs the sign-off command with its configuration
(signoff/dassie_corr.toml, _eco1, _1200, _spares and _rev2, about 40 to 50
minutes each with 10 to 12 cores and up to 36 GB, one after another) and the
project's own checks on its layout (`make own-signoff`, `make eco-own`,
`make grade-own`, `make spares-own` and `make rev2-own`): the idle and
partial-load power ratios, the SLVT share, the four-state reset run,
utilization and bump feed points, the scan shift and capture through every
chain with the spare flops left out of the count, the bench's memory test
and TAP runs on the netlist, a run of each of these on a broken input, and
for the grade and the spare layouts the bump rails against release 1.0's.
It fails unless all five sign-off runs end in SIGNOFF PASS and every own
check passes. `SIGNOFF_FLAGS=--release` adds the release bars. `make
rev2-patch-slack` gives setup and hold at the pins that revision 2 rewires,
before and after, `make grade-place` places the grade and gives the worst
slack of each unit, `make clock-report` gives insertion delay by branch and
the port registers' skew, `make power-breakdown` the cell power by unit,
and `make latency` the output latency of every frame of five of the bench's
runs, as doc/interface.rst defines it.

Required tools: the sign-off command `signoff` (every check of the design is
its own; only SIGNOFF PASS is signed off), Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, and the team's synthesis, layout, simulation
and equivalence tools, which tools/README.rst names with the step each one
runs. The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench, memory models and kit cell stand-ins |
| tests/ | unit benches, model tests and the bench's cases (generated by tests/cases/gen_cases.py) |
| model/ | the bit-true reference model and the cycle model |
| constraints/ | SDC by mode, clock and interface, with each speed grade's figures; grade 1200's mode files in constraints/1200/ |
| flow/ | the layout scripts |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configurations of release 1.0, revision 1 and speed grade 1200, and their locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and run records |
| views/ | the hand-off views of release 1.0, of revision 1 in views/eco1/ and of speed grade 1200 in views/1200/ |
| eco/ | revision 1's RTL, bench and model patches and the design file of the patched copy |
| grade1200/ | speed grade 1200's design file, naming revision 1's copy with the clock at 833 ps |
