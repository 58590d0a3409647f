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

![grade1, speed grade 1200's standard cells by unit, with the memories and the pin sides (make grade-picture)](runs/grade1200.png)

The chip takes revision 1, which adds the clip count CLIPPED at ring address
0x04 and the IDCODE 0x1DA55001 to release 1.0 as an ECO on its routed layout
(doc/plan.rst, section Revision 1; runs/eco1.rst), in one of two speed
grades: grade 1062 at 1.0625 GHz for a 33.2 MHz coarse band, which is the
ECO layout itself, or speed grade 1200 at 1.2 GHz for a 37.5 MHz band, a
layout of its own in the same outline, pins and bump rails (doc/plan.rst,
section Speed grade 1200; runs/grade1200.rst). doc/integration.rst says
which to take for which band. Release 1.2 is signed off: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of b62c7ce ended in SIGNOFF
PASS for release 1.0's configuration, revision 1's and speed grade 1200's,
and the own checks passed on all three layouts (release12).

The table gives revision 1's figures in both grades. Sign-off's figures come
from full7, the whole sign-off run on the eco1 layout at commit 0289d87, and
from g1full, the whole sign-off run on the grade1 layout at commit 212f8b5
(its record from g1rec); the own checks ran on the same layouts.

| Target | Required | Revision 1, grade 1062 (eco1) | Speed grade 1200 (grade1) |
|---|---|---|---|
| Throughput | 1,062 dumps per 1,000 cycles | 1,062.5 (full7) | 1,062.5, 1,275 million a second (g1full) |
| Setup at SS, 0.63 V, 100 C, routed | 0 ps or better at the grade's period | +65.4 ps at 941 ps, every mode (full7) | +30.7 ps at 833 ps, every mode (g1full) |
| Hold at SS and FF, routed | 0 ps or better | +7.3 ps at FF, every mode (full7) | +7.9 ps at FF, +22.4 ps at SS, every mode (g1full) |
| Port registers' clock arrival | within 5% of the period of the mean | 8.6 ps of 47.1 ps (full7) | 9.8 ps of 41.7 ps (g1full) |
| Utilization | 54% at first placement | 54.02% (run14), 56.17% after the ECO | 54.09% at the floorplan, 56.71% routed (own check on grade1) |
| Placed cells | about 52,000 | 52,335 and 5,570 taps | 54,726 and 5,570 taps (own check on grade1) |
| SLVT share | at most 35% | 5.7% (own check on eco1) | 8.4% (own check on grade1) |
| Static IR drop at full load | at most 2.4% per rail | VSS 1.86%, VDD 1.23% (full7); estimate | VSS 1.75%, VDD 1.15% with the memory loads at 1.2 GHz (g1full); estimate |
| Idle cell power | at most 15% of full load | 6.1% (own check on eco1); estimate | 6.2% at 1.2 GHz (own check on grade1); estimate |
| Partial-load cell power | at most 50% of full load | 46.9% (own check on eco1); estimate | 47.3% at 1.2 GHz (own check on grade1); estimate |
| Power at full load | (figure) | 79.8 mW at TT, sign-off's model (full7); cells 31.5 mW by the own check; estimate | 91.0 mW at TT, sign-off's model (g1full); cells 37.2 mW by the own check; estimate |
| Footprint | release 1.0's ports, pins, pin order, outline, bump rails | frozen: 0 changes, no start cell moved (full7) | frozen: 0 changes (g1full); M8 and M9 rails, vias and pads equal (own check) |
| ECO | no start cell moved or resized | 0 moved, 0 resized; 614 added, 243 removed, 1,239 nets routed again (full7) | (a layout of its own) |
| Equivalence, final netlist to synthesis and RTL | pass | pass; 595 of 29,111 RTL points on random runs (full7) | pass; 597 of 29,111 RTL points on random runs (g1full) |
| Bench, on RTL and on both netlists | all runs pass | 12 runs and the back-branch bench; gatesim 24 of 24 (full7) | the same runs at 833 ps; gatesim 24 of 24 (g1full) |
| Coverage | 90% of lines and branches | 99.4%, 96.7% (full7) | 99.4%, 96.7% (g1full) |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 (full7) | 29 of 30 and 20 of 20 (g1full) |
| DRC, LVS, routing | clean | 0 violations, 0 opens or shorts (full7) | 0 violations, 0 opens or shorts (g1full) |
| Scan, memory test and TAP on the final netlist | pass | 9,053 flops in 8 chains of 1,131 or 1,132 (own check on eco1) | the same chains (own check on grade1) |

The drop and every power figure rest on the memories' typical-only views and
their stated loads, so they are estimates; so are the timing paths through
the memories. runs/runs.rst lists every run, runs/closure.rst records how
release 1.0's figures were reached, runs/eco1.rst the ECO and
runs/grade1200.rst the speed grade. The picture above is drawn by `make
grade-picture` from the grade1 layout, and runs/units.png shows eco1 in the
same way; runs/drop_vss.png
and runs/drop_vdd.png map release 1.0's drop, and runs/power_breakdown.rst
splits its cell power by unit and group.

## Closed and open

Speed grade 1200 closed at 833 ps without a change of the RTL, the
floorplan or the flow's settings: synthesis at the shorter period and the
placement's Vt and sizing repair took the three worst datapaths (the
filter's tap sum, the FFT's twiddle multiply and the rotator's weight
multiply) from 68 to 75 ps short to 36 to 47 ps of slack at placement
(runs/grade1200.rst). Its sign-off passed every check on grade1, with
+30.7 ps of setup and +7.9 ps of hold, the power ratios at 1.2 GHz, and
release 1.0's ports, pins, pin order, outline and bump rails. Revision 1
moved no cell of release 1.0, and its setup, hold, drop and power ratios
stand within 0.2 ps and 0.1 points of release 1.0's.

Open and thin:

- Hold is +7.3 ps at FF in revision 1, from the filter's sum to the
  transpose store, and +7.9 ps in the grade, on a scan link between
  neighbouring flops of the rotator.
- The grade's setup margin is +30.7 ps, 3.7% of its period, against 7.0%
  for revision 1.
- The rtl check proves all but 595 (revision 1) and 597 (grade) of 29,111
  points; those, in the transform's multipliers, rest on 20,000 random
  cycles.
- At a release only the design's own bench counts for mutants: 93.3% and
  95.0% in every configuration, against 85% and 70%. The two survivors are
  the back-branch request's mutants, 19 and 98 in release 1.0's draw and 19
  and 99 in revision 1's and the grade's; the back-branch bench catches
  them in every other run.
- Draws of mutants in the rotator and ring node alone, outside sign-off's
  draw, left eleven survivors in release 1.0's logic there. A corner bench
  beside the locked one (tests/bench/tb_ring_corners.sv, an extra bench of
  revision 1's configuration at 941 ps) catches six, and four proofs in
  `make bench-proofs` show that no input can tell four apart. The reset
  value of the rotator's `out_valid` still survives, and a third draw showed
  two more (doc/design_review.rst, section Review of release 1.1). The
  corner bench places core edges for 941 ps and does not run in the grade's
  configuration.
- On a netlist the tap run measures one chain under CHAIN, and the own scan
  simulation shifts every chain and checks 75 captures; the capture pulses
  are not counted on a netlist.
- The ECO's cones come from a synthesis of the whole patched RTL, of which
  only the cones of the changed and new registers are used, not from a
  synthesis of the changed logic alone.
- Both grades read the same IDCODE, so a host tells them apart only by the
  clock it supplies.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Hand-off views

`make views` writes, from the final layout of `BUILD`, the timing model at
SS and at FF and the constraints of each mode, each in a session of its own,
the abstract with the bump pads as supply pins, and the full-load power at
TT. `make eco-views` and `make grade-views` do the same for revision 1 and
for speed grade 1200. Each set stands in its folder, and sign-off compares
each with its build:

| View | Revision 1, grade 1062 | Speed grade 1200 | Release 1.0 |
|---|---|---|---|
| Abstract | views/eco1/dassie_corr.lef | views/1200/dassie_corr.lef | views/dassie_corr.lef |
| Timing model, SS and FF (no driving cell in the arcs) | views/eco1/dassie_corr_SS.lib, _FF.lib | views/1200/dassie_corr_SS.lib, _FF.lib | views/dassie_corr_SS.lib, _FF.lib |
| Constraints, readable without the sign-off's helpers | views/eco1/dassie_corr_func.sdc, _shift, _capture, _mbist | views/1200/dassie_corr_func.sdc and the others | views/dassie_corr_func.sdc and the others |
| Full-load power at TT by group | views/eco1/dassie_corr_power.txt | views/1200/dassie_corr_power.txt (1.2 GHz) | views/dassie_corr_power.txt |
| GDS, final netlist, parasitics | build/eco1/6_final.gds, .v, .spef | build/grade1200/6_final.gds, .v, .spef | build/flow/6_final.gds, .v, .spef |

The kit's extraction rules have one corner, so one SPEF serves SS and FF.
The abstracts of all three are the same file, byte for byte, and
revision 1's constraints equal release 1.0's. doc/integration.rst tells the
chip team which revision and grade to take and what changed, where twelve
slices may stand, how the ring, the TAPs, clocks and resets join, the port
budgets, insertion delay, power and supply share; `make twelve
LEF=views/1200/dassie_corr.lef` places an abstract twelve times and checks
pads, ring ports and overlap.

## RTL freeze and outline

The RTL was frozen at 800ff6c and changed once before release 1.0, at
5a90b88, where runs/power_breakdown.rst called for clock gates on six
register groups. Release 1.0's RTL and bench are now locked, and revision 1
changes them only through the patches of eco/ (eco/rtl.patch, eco/tb.patch,
eco/model.patch), which `make eco-sources` applies to a copy in the build
folder; eco/design.json names that copy. Speed grade 1200 is synthesized
from the same copy (grade1200/design.json), with no RTL change of its own. The outline is fixed and stands in
the limits as a goal:

| Die | Width | Height | Area |
|---|---|---|---|
| dassie_corr | 215.136 um | 179.280 um | 38,569.6 um2 |

The core equals the die. 12 memories take 13,645.8 um2 of it.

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
b62c7ce with an empty HOME took 13.2 minutes on this machine (ci12),
beside the layout build of a release run.

`make signoff` builds, from a clean checkout, release 1.0's layout to the GDS
and its views (about 10 minutes with 8 layout threads on this machine), then
revision 1 by `make eco` (about 2 minutes) and its views, then speed grade
1200 by `make grade` (about 5 minutes) and its views. For each it runs the
sign-off command with its configuration (signoff/dassie_corr.toml,
signoff/dassie_corr_eco1.toml and signoff/dassie_corr_1200.toml, about 40
minutes each with 12 cores and up to 36 GB, one after another) and the
project's own checks on its layout (`make own-signoff`, `make eco-own` and
`make grade-own`): the idle and partial-load power ratios, the SLVT share,
the four-state reset run, utilization and bump feed points, the scan shift
and capture through every chain, the bench's memory test and TAP runs on
the netlist, a run of each of these on a broken input, and for the grade
its bump rails against release 1.0's. It fails unless all three sign-off
runs end in SIGNOFF PASS and every own check passes.
`SIGNOFF_FLAGS=--release` adds the release bars. `make grade-place` places
the grade and gives the worst slack of each unit, `make clock-report` gives
insertion delay by branch and the port registers' skew, `make
power-breakdown` the cell power by unit, and `make latency` the output
latency of every frame of five of the bench's runs, as doc/interface.rst
defines it.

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
