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

In grade 1062 (a 33.2 MHz band) the chip takes revision 2 (rev2), which shows a
running memory test in STATUS bit 3 and sets the IDCODE to 0x2DA55001 with
metal alone on the spare-cell layout (spares1, the grade's mask set, revision
1's routed layout with 549 spare cells added). In speed grade 1200 (a 37.5 MHz
band) it takes revision 1 (grade1), a layout of its own without spares in the
same outline, pins and bump rails. Revision 1 (eco1) is release 1.0 with the
clip count CLIPPED and IDCODE 0x1DA55001 made as an ECO. The integration notes,
sections Revision and Masks, give the mask set and views of each band.

<img src="runs/spares1.png" width="400" alt="spares1, the spare-cell layout of grade 1062: standard cells by unit, the memories, the pin sides and the 61 spare groups framed (make spares-picture)">

## Targets and results

Each figure names its run. Revision 2's sign-off figures come from
so_rev2_full at ca5bc55 and the grade's from g1full at 212f8b5 (its record
written by g1rec). Release 1.3 gave the same figures but for the mutants
and the grade's rtl check. runs/releases.rst gives the release history and the
figures of each sign-off configuration, and runs/runs.rst lists every run.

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

## Closed and open

Release 1.3 (release13) signed off all five configurations (release 1.0,
revision 1, speed grade 1200, spares1 and revision 2) with the release bars
from a clean checkout of a9ee4f4, and the own checks passed on every layout.
Adding the spares moved, resized or removed no cell of revision 1, and revision
2 bound 16 of them within 27 um and routed 38 nets again on M2 to M5, so only
the masks V1 to M5 change. Speed grade 1200 closed at 833 ps without a change
of the RTL, the floorplan or the flow's settings. The last three survivors of
release 1.0's logic are closed, and the corner bench runs in every
configuration of revision 1 and 2. Open and thin:

- Revision 2's first binding left two ring-node nets over sign-off's slew
  limit. The present one reads 263 and 260 ps of 320 ps in the flow's timing,
  a margin of some 60 ps.
- Hold is +7.3 ps at FF in revision 1 and 2 (the filter's sum to the
  transpose store) and +7.9 ps in the grade (a scan link in the rotator).
- The grade's setup margin is +30.7 ps, 3.7% of its period, against 7.0% for
  revision 1.
- The rtl check leaves about 595 of 29,111 points in the transform's
  multipliers to 20,000 random cycles (90 in the grade's run in release13).
- At a release only the design's own bench counts for mutants (93.3% and
  95.0% in every configuration), so the back-branch request's mutants (19
  and 98 in release 1.0's draw, 19 and 99 in the others) survive, though the
  back-branch bench catches them in every other run.
- Six mutants of the rotator and ring node draws count as survivors in
  sign-off's draw, since they rest on the proofs of `make bench-proofs`, not
  on a failing run (the design review, section Review of release 1.1).
- Sign-off's draw of mutants misses both lines that revision 2 changes.
  tests/bench/rev2_mutants.sh sees each of five hand mutants of the change
  fail a run, outside sign-off.
- The spare types of a third of the groups (AOI21, OAI21, AO22, XOR2, XNOR2,
  BUFx4, INVx3, the hold cell) are 34 to 56 um from the farthest register, so
  revision 2 used only the types that every group holds.
- On a netlist the tap run measures one chain under CHAIN, and the scan
  simulation checks every chain and 75 captures but not the capture pulses.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Build and test

| Target | Runs or builds |
|---|---|
| `make ci` | the test command: the reference model, the unit tests, the slot-compare proof, the sign-off bench with coverage and mutants, the flow through placement with its checks (`make ci-flow`), the same for speed grade 1200 without the early sign-off run (`make grade-ci-flow`), and the splice of a metal-only change on each fault of a small pair of layouts (`make splice-test`) |
| `make eco-sources`, `make rev2-sources` | the sources of revision 1 and 2: the patches of eco/, and then of rev2/, applied to a copy of release 1.0's locked RTL, bench and model in the build folder |
| `make gds`, `make views` | release 1.0's layout in `BUILD` and its hand-off views (about 10 minutes with 8 layout threads), with one SPEF for SS and FF, since the kit's extraction has one corner |
| `make eco`, `make grade`, `make spares`, `make rev2` | revision 1, speed grade 1200, spares1 and revision 2 (about 2, 5, 3 and 4 minutes); `make eco-views`, `grade-views`, `spares-views` and `rev2-views` write their views |
| `make signoff` | all five layouts and views, then the sign-off command `signoff` on each configuration (signoff/dassie_corr.toml, _eco1, _1200, _spares and _rev2, about 40 to 50 minutes each with 10 to 12 cores and up to 36 GB, one after another) and the own checks of each layout (`make own-signoff`, `eco-own` and the others) |
| `make rev2-patch-slack`, `make grade-place`, `make clock-report`, `make power-breakdown`, `make latency` | reports: slack at the pins that revision 2 rewires, before and after, the grade's worst slack by unit, insertion delay and the port registers' skew, cell power by unit, and the output latency of five bench runs |

`.ci/run` calls the test command as `make -j 5 --output-sync=target ci`, so
the bench runs beside the flows and each step's log is printed whole when the
step ends. The bench's sign-off run takes 10 cores (`BENCH_THREADS`) and the
early run 12 (`EARLY_THREADS`), and `BENCH_CONFIG` defaults to revision 1's
configuration (`signoff/dassie_corr_eco1.toml`).

Every check of the design is the sign-off command's own, and only SIGNOFF PASS
is signed off: `make signoff` fails unless all five runs end in SIGNOFF PASS
and every own check passes. `SIGNOFF_FLAGS=--release` adds the release bars.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts (read
in place from `$FLOW_HOME`) and the team's synthesis, layout, simulation and
equivalence tools. Everything that names the team's tools stands in tools/, and
tools/README.rst gives their versions and the step each one runs.
