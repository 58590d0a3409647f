# dassie-corr

dassie-corr is one slice of a radio-telescope FX correlator ASIC in ASAP7 at
1.0625 GHz, or at 1.2 GHz in its speed grade 1200. It takes one coarse band of
all 32 signal paths of a 16-antenna, dual-polarized station, splits each path
into 32 channels with a 4-tap polyphase filter and a 32-point FFT, applies a
per-path, per-channel complex weight, turns the data around in a rotating
frame store, and forms all 544 correlation products of every channel over 16
spectra in 17 complex multiply-accumulate cells. A byte-wide register ring
configures it, and an IEEE 1149.1 port reaches scan and memory test. It holds
12 SRAM macros (13,645.8 um2) and about 52,000 placed cells in a fixed outline
of 215.136 by 179.280 um (38,569.6 um2, the core equal to the die), and is
placed twelve times on the chip.

In grade 1062 (a 33.2 MHz band) the chip takes revision 3 (rev3), a full mask
set of its own with revision 2's function cycle for cycle at every port,
IDCODE 0x3DA55001 and less power at partial load: each of the four front
units has its own clock gate, open over its own busy span, and 681 spare
cells placed by the flow stand in 61 groups. In speed grade 1200 (a 37.5 MHz
band) it takes revision 1 (grade1), a layout of its own without spares. Both
stand in release 1.0's outline, pins and bump rails. For a chip whose twelve
slices stand upright at a 200 um pitch, the compact layout (compact4) is
revision 3 laid out anew in an outline of 168.048 by 179.280 um, with release
1.0's pin heights and bump rows and 495 spares. Revision 1 (eco1) is
release 1.0 with the clip count CLIPPED and IDCODE 0x1DA55001 made as an ECO,
and revision 2 (rev2) added STATUS bit 3 with metal alone on the spare-cell
layout (spares1). The integration notes, sections Revision and Masks, give
the mask set and views of each band, and section Compact layout the 200 um
row.

<img src="runs/rev3.png" width="400" alt="rev3a, the layout of revision 3: standard cells by unit, the memories, the pin sides and the 61 spare groups framed (make rev3-picture)">

## Targets and results

Each figure names its run. Revision 3's sign-off figures come from
so_rev3rec, its whole sign-off with `--record`, and its own checks from rev3a,
the layout of `make rev3`. The compact layout's come from so_compact4rec and
from compact4, the layout of `make compact` (runs/compact.rst). The grade's come from g1full at 212f8b5 (its record
written by g1rec), and release 1.3 gave the same figures but for the
mutants and the grade's rtl check. runs/rev3.rst is revision 3's run record,
runs/releases.rst gives the release history and the figures of each sign-off
configuration, and runs/runs.rst lists every run.

| Target | Required | Grade 1062: revision 3 (rev3a) | Grade 1062, 200 um pitch: compact layout (compact4) | Speed grade 1200: revision 1 (grade1) |
|---|---|---|---|---|
| Throughput | 17 dumps every 16 cycles (1,062.5 per 1,000 cycles) | 1,062.5 (so_rev3rec) | 1,062.5 (so_compact4rec) | 1,062.5, 1,275 million a second (g1full) |
| Setup at SS, 0.63 V, 100 C, routed | 0 ps or better at the grade's period | +27.5 ps at 941 ps, every mode (so_rev3rec) | +44.1 ps at 941 ps, every mode (so_compact4rec) | +30.7 ps at 833 ps, every mode (g1full) |
| Hold at SS and FF, routed | 0 ps or better | +6.4 ps at FF, every mode (so_rev3rec) | +7.6 ps at FF, every mode (so_compact4rec) | +7.9 ps at FF, +22.4 ps at SS, every mode (g1full) |
| Port registers' clock arrival | within 5% of the period of the mean | 11.7 ps of 47.1 ps (so_rev3rec) | 14.2 ps of 47.1 ps (so_compact4rec) | 9.8 ps of 41.7 ps (g1full) |
| Utilization | 54% at first placement | 54.10% at the floorplan, 56.33% routed with the spares (own check on rev3a) | 69.17% at the floorplan in the compact outline, 72.06% routed (own check on compact4) | 54.09% at the floorplan, 56.71% routed (own check on grade1) |
| Placed cells | about 52,000 | 53,174 with the 681 spares, and 5,570 taps (own check on rev3a) | 53,327 with the 495 spares (own check on compact4) | 54,726 and 5,570 taps (own check on grade1) |
| SLVT share | at most 35% | 5.3% (own check on rev3a) | 5.3% (own check on compact4) | 8.4% (own check on grade1) |
| Static IR drop at full load | at most 2.4% per rail | VSS 1.57%, VDD 1.20% (so_rev3rec); estimate | VDD 1.51%, VSS 1.25% (so_compact4rec); estimate | VSS 1.75%, VDD 1.15% with the memory loads at 1.2 GHz (g1full); estimate |
| Idle cell power | at most 15% of full load; revision 3: at most revision 2's 1.9299 mW | 6.0%, 1.8811 mW (own check on rev3a); estimate | at most revision 3's 1.8811 mW: 1.8354 mW, 5.9% (own check on compact4); estimate | 6.2% at 1.2 GHz (own check on grade1); estimate |
| Partial-load cell power | at most 50% of full load; revision 3: at most 45.0%, aim 44.0% | 44.87%, the aim not reached (own check on rev3a); estimate | at most revision 3's 14.0220 mW: 13.8897 mW, 44.56% against revision 3's 44.87% (own check on compact4); estimate | 47.3% at 1.2 GHz (own check on grade1); estimate |
| Power at full load | revision 3: cells at most revision 2's 31.4729 mW, at most 79.8 mW by sign-off's model | cells 31.2516 mW by the own check (rev3a); 79.6 mW at TT, sign-off's model (so_rev3rec); estimate | cells at most revision 3's 31.2516 mW: 31.1695 mW (own check on compact4); 79.5 mW by sign-off's model, at most 79.8 (so_compact4rec); estimate | 91.0 mW at TT, sign-off's model (g1full); cells 37.2 mW by the own check; estimate |
| Footprint | release 1.0's ports, pins, pin order, outline, bump rails | frozen against release 1.0: 0 changes to ports, pins, pin order and outline (so_rev3rec); abstract byte for byte release 1.0's; M8 and M9 rails, vias and pads equal (own check) | 168.048 x 179.280 um; ports and pin order frozen against release 1.0 (so_compact4rec); every west and east pin at release 1.0's layer and height (own pin height check); twelve upright at 200 um (`make twelve`) | frozen: 0 changes (g1full); M8 and M9 rails, vias and pads equal (own check) |
| Ports against revision 2 | revision 2's behaviour cycle for cycle, IDCODE apart | every port trace equal over all 12 bench runs (tests/bench/compare_ports.py) | revision 3's RTL | (revision 1) |
| Spare cells | about 1 to 1.2%, every type within about 25 um of every register | 681 in 61 groups, 1.44% of the placed logic cells; every register within 16.8 um of a group and 24.6 um of every type (rev3a) | 495 in 33 groups, 1.05%; every register within 20.9 um of a group and 21.4 um of every type (compact4) | none |
| Equivalence, final netlist to synthesis and RTL | pass | pass; 593 of 29,135 RTL points on random runs (so_rev3rec) | pass (so_compact4rec) | pass; 597 of 29,111 RTL points on random runs (g1full) |
| Bench, on RTL and on both netlists | all runs pass | 12 runs; the back-branch bench, the corner bench and the front gate probe count toward coverage and mutants; gatesim 24 of 24 (so_rev3rec); the probe's own seven runs pass under the hand-mutant script's unchanged build (release14) | the same 12 runs and extra benches; gatesim 24 of 24 (so_compact4rec) | the same runs at 833 ps; gatesim 24 of 24 (g1full) |
| Coverage | 90% of lines and branches | 99.4%, 96.9% (so_rev3rec) | 99.4%, 96.9% (so_compact4rec) | 99.4%, 96.7% (g1full) |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20; 93.3% and 95.0% by the design's own bench, which binds at a release (so_rev3rec) | 93.3% and 95.0% under the release bars (release15); ERROR outside a release, where the mutants check cannot build the front gate probe against its flattened netlist (so_compact4rec) | 29 of 30 and 20 of 20 (g1full) |
| DRC, LVS, routing | clean | 0 violations, 0 opens or shorts (so_rev3rec) | 0 violations, 0 opens or shorts (so_compact4rec) | 0 violations, 0 opens or shorts (g1full) |
| Scan, memory test and TAP on the final netlist | pass | 9,058 flops in 8 chains of 1,132 or 1,133, the 61 spare flops outside them (own check on rev3a) | 9,058 flops in 8 chains of 1,132 or 1,133, the 495 spare flops outside them (own check on compact4) | 9,053 flops in chains of 1,131 or 1,132 (own check on grade1) |

## Closed and open

Release 1.5 (release15) signed off all seven configurations (release 1.0,
revision 1, speed grade 1200, spares1, revision 2, revision 3 and the compact
layout) with the release bars from a clean checkout of db01852. The compact
configuration's sign-off stopped once on a full disk and passed when run
again in the same checkout (runs/releases.rst). The own checks passed on
every layout, the compact layout's power targets and pin heights among them,
and so did the bench checks. The six earlier layouts rebuilt byte for byte
against release 1.4's sums, and every view equals the committed one. Open
and thin:

- The partial-load share of revision 3 is 44.87%, 0.13 points inside its
  target of 45.0%, and the aim of 44.0% is not reached. The front units now
  run only their own spans plus each pipeline's latency, and the rest of the
  partial figure either runs at every load (the input stage, which must take
  the flagged paths' samples, the always-on tree and the ring node) or scales
  with the live products (runs/rev3.rst).
- Hold is +6.4 ps at FF in revision 3 (the filter's marker pipeline into the
  transform's tag queue, across two of the new branches), +7.3 ps in
  revision 1 and 2 and +7.9 ps in the grade.
- Revision 3's 681 spares are 1.44% of its placed logic cells, above the 1 to
  1.2% asked, because the wide mix stands in 35 of the 61 groups so that
  every type lies within 25 um of every register.
- Revision 2's first binding left two ring-node nets over sign-off's slew
  limit. The present one reads 263 and 260 ps of 320 ps in the flow's timing.
- The grade's setup margin is +30.7 ps, 3.7% of its period, and revision 3's
  +27.5 ps, 2.9% of its own.
- The rtl check leaves 84 to 90 of some 29,100 points in the transform's
  multipliers to 20,000 random cycles in release15; the count changes from
  run to run (595 for revision 1 in release13).
- At a release only the design's own bench counts for mutants (93.3% and
  95.0% in every configuration), so the back-branch request's mutants
  survive, though the back-branch bench catches them in every other run.
- Six mutants of the rotator and ring node draws count as survivors in
  sign-off's draw, since they rest on the proofs of `make bench-proofs`, not
  on a failing run (the design review, section Review of release 1.1).
- Sign-off's draw of mutants lands on no line that revision 2 changes and on
  one of revision 3's. Their hand mutants (tests/bench/rev2_mutants.sh, 5, and
  rev3_mutants.sh, 20), the port comparison of revision 3 with revision 2 and
  the front gate probe's planted errors run in `make signoff` beside the
  sign-off runs (`make bench-checks`), not in CI. Four of revision 3's
  mutants, an enable without its reset term, joined after release14, when
  the probe gained the check that catches three of them.
- Sign-off counts an extra bench only toward coverage and mutants, so the
  front gate probe's verdict is that of tests/bench/run_front_probe.sh,
  which release15 ran with its reset check.
- The spare types of a third of spares1's groups are 34 to 56 um from the
  farthest register, so revision 2 used only the types that every group
  holds.
- On a netlist the tap run measures one chain under CHAIN, and the scan
  simulation checks every chain and 75 captures but not the capture pulses.
- The compact layout (runs/compact.rst) meets revision 3's power at every
  load with 0.083 mW to spare at full load. Its crossbar draws 0.165 mW more
  than revision 3's, since the CMAC array stands in a band 48 um high, and
  its shorter clock trees pay for that. Hold is +7.6 ps at FF.
- Sign-off's mutants check builds every extra bench against a flattened,
  mutated netlist, in which the front gate probe's references to the units'
  clocks and valid inputs do not exist. Outside a release the check therefore
  ends in ERROR for revision 3's and the compact configuration
  (so_compact4rec). At a release only the design's own bench counts for
  mutants, and the probe's own verdict comes from
  tests/bench/run_front_probe.sh in `make bench-checks`.
- The congestion maps of runs/compact.rst count the route guides' wires per
  gcell and read higher than the router's own totals, so they show where
  demand lies and are no second measure of overflow.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Build and test

| Target | Runs or builds |
|---|---|
| `make ci` | the test command: the reference model, the unit tests, the slot-compare proof, the sign-off bench with coverage and mutants, the flow through placement with its checks (`make ci-flow`), the same for speed grade 1200, revision 3 and the compact layout without the early sign-off run (`make grade-ci-flow`, `make rev3-ci-flow`, `make compact-ci-flow`), and the splice of a metal-only change on each fault of a small pair of layouts (`make splice-test`) |
| `make eco-sources`, `make rev2-sources`, `make rev3-sources` | the sources of revisions 1 to 3: the patches of eco/, then of rev2/ and then of rev3/, applied to a copy of release 1.0's locked RTL, bench and model in the build folder |
| `make gds`, `make views` | release 1.0's layout in `BUILD` and its hand-off views (about 10 minutes with 8 layout threads), with one SPEF for SS and FF, since the kit's extraction has one corner |
| `make eco`, `make grade`, `make spares`, `make rev2`, `make rev3`, `make compact` | revision 1, speed grade 1200, spares1, revision 2, revision 3 and the compact layout (about 2, 5, 3, 4, 12 and 6 minutes); `make eco-views` and the like write their views, `make rev3-breakdown` and `make compact-breakdown` the power by unit, and `make compact-own` the compact layout's own checks with its pin heights |
| `make signoff` | all seven layouts and views, then the sign-off command `signoff` on each configuration (signoff/dassie_corr.toml, _eco1, _1200, _spares, _rev2, _rev3 and _compact, about 20 to 35 minutes each with 12 cores and up to 36 GB, one after another), the own checks of each layout (`make own-signoff`, `eco-own` and the others) and the bench checks of revisions 2 and 3 (`make bench-checks`) |
| `make rev2-patch-slack`, `make grade-place`, `make clock-report`, `make power-breakdown`, `make latency` | reports: slack at the pins that revision 2 rewires, before and after, the grade's worst slack by unit, insertion delay and the port registers' skew, cell power by unit, and the output latency of five bench runs |

`.ci/run` calls the test command as `make -j 5 --output-sync=target ci`, so
the bench runs beside the flows and each step's log is printed whole when the
step ends. The bench's sign-off run takes 10 cores (`BENCH_THREADS`) and the
early run 12 (`EARLY_THREADS`), and `BENCH_CONFIG` defaults to revision 1's
configuration (`signoff/dassie_corr_eco1.toml`).

Every check of the design is the sign-off command's own, and only SIGNOFF PASS
is signed off: `make signoff` fails unless all seven runs end in SIGNOFF PASS
and every own check and bench check passes. `SIGNOFF_FLAGS=--release` adds the release bars.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts (read
in place from `$FLOW_HOME`) and the team's synthesis, layout, simulation and
equivalence tools. Everything that names the team's tools stands in tools/, and
tools/README.rst gives their versions and the step each one runs.
