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

In grade 1062 (a 33.2 MHz band) the chip takes revision 4 (rev4e): revision
3's mask set of its own, with four front clock gates and 681 spare cells in 61
groups, plus a repair of three faults that every earlier revision shares. The
filter now applies the prototype in time order, so a tone between channel
centres no longer leaks into far channels. FLAGS reads a ring-side copy that
never mixes two words and holds the core's flags after a ring reset. A
transfer that the ring reports refused for a core reset is never performed
after the reset. In speed grade 1200 (a 37.5 MHz band) the chip takes
revision 5 (grade3), which is revision 1 with the same repair and no spares.
Both stand in release 1.0's outline, pins and bump rails, and IDCODE reads
0x4DA55001 or 0x5DA55001. For a chip whose twelve slices stand upright at a
200 um pitch, the compact layout (compact7) is revision 4 laid out anew in an
outline of 168.048 by 179.280 um, with release 1.0's pin heights and bump rows
and 495 spares. Release 1.0's layout is still
built as the reference that these layouts are frozen against. The integration
notes give the layouts, views and drop of each grade, and the interface the
repair as a host sees it.

The earlier layouts (revision 1 made as an ECO on release 1.0, the spare-cell
layout, revision 2 made with metal alone, revision 3, compact4 and grade1)
were signed off in release 1.5, a clean checkout of db01852. Their ECO,
spare, metal-only and splice scripts stay in the tree, outside the build and
CI. `make eco`, `make spares`, `make rev2`, `make rev3` and `make
splice-test` run at that commit.

<img src="runs/rev4.png" width="400" alt="rev4e, the layout of revision 4: standard cells by unit, the memories, the pin sides and the 61 spare groups framed (make rev4-picture)">

## Targets and results

Each figure names its run. The sign-off figures come from the whole sign-off
of each layout with `--record` (so_rev4efin, so_compact7fin, so_grade3fin),
and the own checks from the layouts of `make rev4`, `make compact` and `make
grade` (rev4e, compact7, grade3). runs/rev4.rst is the run record of the
repair, runs/rev4e.rst that of its amendment and of these layouts,
runs/releases.rst gives the release history, and runs/runs.rst lists every
run.

| Target | Required | Grade 1062: revision 4 (rev4e) | Grade 1062, 200 um pitch: compact layout (compact7) | Speed grade 1200: revision 5 (grade3) |
|---|---|---|---|---|
| Throughput | 17 dumps every 16 cycles (1,062.5 per 1,000 cycles) | 1,062.5 (so_rev4efin) | 1,062.5 (so_compact7fin) | 1,062.5, 1,275 million a second (so_grade3fin) |
| Setup at SS, 0.63 V, 100 C, routed | 0 ps or better at the grade's period | +30.5 ps at 941 ps, every mode (so_rev4efin) | +26.3 ps at 941 ps, every mode (so_compact7fin) | +38.2 ps at 833 ps, every mode (so_grade3fin) |
| Hold at SS and FF, routed | 0 ps or better | +6.8 ps at FF, every mode (so_rev4efin) | +7.8 ps at FF, every mode (so_compact7fin) | +6.9 ps at FF, every mode (so_grade3fin) |
| Port registers' clock arrival | within 5% of the period of the mean | 26.4 ps of 47.1 ps (so_rev4efin) | 16.0 ps of 47.1 ps (so_compact7fin) | 20.3 ps of 41.7 ps (so_grade3fin) |
| Clock slew at the registers | at most 60 ps at TT | 31.7 ps (so_rev4efin) | 33.3 ps (so_compact7fin) | 24.6 ps (so_grade3fin) |
| Utilization | 54% at first placement | 54.11% at the floorplan, 56.43% routed with the spares (own check on rev4e) | 69.19% at the floorplan in the compact outline, 71.99% routed (own check on compact7) | 54.14% at the floorplan, 56.57% routed (own check on grade3) |
| Placed cells | about 52,000 | 53,588 with the 681 spares (own check on rev4e) | 52,995 with the 495 spares (own check on compact7) | 53,872 (own check on grade3) |
| SLVT share | at most 35% | 2.4% (own check on rev4e) | 2.2% (own check on compact7) | 8.7% (own check on grade3) |
| Static IR drop at full load | at most 2.4% per rail | VSS 1.57%, VDD 1.17% (so_rev4efin); estimate | VDD 1.39%, VSS 1.30% (so_compact7fin); estimate | VSS 1.80%, VDD 1.21% with the memory loads at 1.2 GHz (so_grade3fin); estimate |
| Idle cell power | at most 15% of full load; revision 4: at most revision 2's 1.9299 mW | 5.8%, 1.8001 mW (own check on rev4e); estimate | 5.8%, 1.7937 mW, under rev4e's 1.8001 mW (own check on compact7); estimate | 6.2% at 1.2 GHz (own check on grade3); estimate |
| Partial-load cell power | at most 50% of full load; revision 4: at most 45.0%, aim 44.0% | 44.42%, the aim not reached (own check on rev4e); estimate | 44.43%, 13.8007 mW, under rev4e's 13.8893 mW (own check on compact7); estimate | 47.2% at 1.2 GHz (own check on grade3); estimate |
| Power at full load | revision 4: cells at most revision 2's 31.4729 mW, at most 79.8 mW by sign-off's model | cells 31.2657 mW by the own check (rev4e); 79.5 mW at TT, sign-off's model (so_rev4efin); estimate | cells 31.0597 mW, under rev4e's 31.2657 mW (own check on compact7); 79.3 mW by sign-off's model, at most 79.8 (so_compact7fin); estimate | 91.0 mW at TT, sign-off's model (so_grade3fin); cells 37.1 mW by the own check; estimate |
| Footprint | release 1.0's ports, pins, pin order, outline, bump rails | frozen against release 1.0: 0 changes to ports, pins, pin order and outline (so_rev4efin); M8 and M9 rails, vias and pads equal (own check) | 168.048 x 179.280 um; ports and pin order frozen against release 1.0 (so_compact7fin); every west and east pin at release 1.0's layer and height (own pin height check); twelve upright at 200 um (`make twelve`) | frozen: 0 changes (so_grade3fin); M8 and M9 rails, vias and pads equal (own check) |
| Channel leakage | a tone between channel centres peaks in its channel, with no power three or more channels away | the leakage run at 17.30, 16.20 and 24.75 channels passes (so_rev4efin); revision 3's 17.30 tone peaks in channel 18 | the same run (so_compact7fin) | the same run at 833 ps (so_grade3fin); revision 1 fails it |
| FLAGS after a ring reset | the core's flags, from the first packet after the reset | the corner bench's cut_flags run, 408 ring resets placed from a cut-off FLAGS write's last byte to its acknowledge (so_rev4efin); it fails on revision 4 before the amendment | the same run (so_compact7fin) | the same run at 833 ps (so_grade3fin) |
| Spare cells | about 1 to 1.2%, every type within about 25 um of every register | 681 in 61 groups, 1.44% of the placed logic cells; every register within 16.5 um of a group and 24.6 um of every type (rev4e) | 495 in 33 groups, 1.05%; every register within 20.2 um of a group and 20.8 um of every type (compact7) | none |
| Equivalence, final netlist to synthesis and RTL | pass | pass; the RTL check leaves 84 of 9,156 registers to random cycles (so_rev4efin) | pass (so_compact7fin) | pass (so_grade3fin) |
| Bench, on RTL and on both netlists | all runs pass | 12 runs with the leakage run; the back-branch bench and the corner bench, with short_reset and cut_flags, count toward coverage and mutants; gatesim 24 of 24 (so_rev4efin) | the same runs and extra benches; gatesim 24 of 24 (so_compact7fin) | the same runs at 833 ps; gatesim 24 of 24 (so_grade3fin) |
| Coverage | 90% of lines and branches | 99.4%, 96.9% (so_rev4efin) | 99.4%, 96.9% (so_compact7fin) | 99.4%, 96.7% (so_grade3fin) |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 (so_rev4efin) | 29 of 30 and 20 of 20 (so_compact7fin) | 29 of 30 and 20 of 20 (so_grade3fin) |
| Clock-domain crossings | every crossing listed with a true reason | 17 of 17, with no synchronizer entry for the flags (so_rev4efin); the same entry list fails on revision 3 (so_rev3cross) | 17 of 17 (so_compact7fin) | 17 of 17 (so_grade3fin) |
| DRC, LVS, routing | clean | 0 violations, 0 opens or shorts (so_rev4efin) | 0 violations, 0 opens or shorts (so_compact7fin) | 0 violations, 0 opens or shorts (so_grade3fin) |
| Scan, memory test and TAP on the final netlist | pass | 9,059 flops in 8 chains of 1,132 or 1,133, the 61 spare flops outside them (own check on rev4e) | 9,059 flops in 8 chains of 1,132 or 1,133, the 33 spare flops outside them (own check on compact7) | 9,054 flops in chains of 1,131 or 1,132 (own check on grade3) |

## Closed and open

Revision 4 in release 1.0's outline and in the compact outline, and revision
5 at grade 1200, each ended in SIGNOFF PASS in a whole sign-off run with
`--record` in the build folder of this checkout (so_rev4efin,
so_compact7fin, so_grade3fin), and every own check of the three layouts
passes. No release run (`make signoff` with the release bars in a clean
checkout) has been made of them yet. Open and thin:

- At power-up FLAGS is defined only if `ring_clk` runs through the core
  reset (the interface, section Registers; doc/design_review.rst, Review of
  revisions 4 and 5, row 2).
- A pulse on `ring_rst_n` too short for the core's synchronizer can make the
  core perform a held request again. The fault is older than the repair and
  is not mended (the same review, row 3). The specification's bound on the
  first FLAGS read after a ring reset assumes a reset of one ring cycle.
- The partial-load share of revision 4 is 44.42%, 0.58 points inside its
  target of 45.0%, and the aim of 44.0% is not reached (runs/rev3.rst gives
  what runs at partial load).
- The compact layout's idle power is 6.4 uW (0.36%) under rev4e's, a thin
  margin (runs/rev4e.rst).
- Hold is +6.8 ps at FF in rev4e, +7.8 ps in compact7 and +6.9 ps in grade3.
- Revision 4's 681 spares are 1.44% of its placed logic cells, above the 1 to
  1.2% asked, because the wide mix stands in 35 of the 61 groups so that
  every type lies within 25 um of every register.
- The rtl check leaves 84 of 9,156 registers' next states to 20,000 random
  cycles in so_rev4efin; the count changes from run to run.
- At a release only the design's own bench counts for mutants, so the
  back-branch request's mutants survive, though the back-branch bench
  catches them in every other run.
- Six mutants of the rotator and ring node draws count as survivors in
  sign-off's draw, since they rest on the proofs of `make bench-proofs`, not
  on a failing run (the design review, section Review of release 1.1).
- The front gate probe reads the units' clocks and valid inputs by name, which
  the mutants check's flattened netlist does not keep, so it no longer stands
  as an extra bench of the configurations. It runs in CI and in `make
  signoff` on revision 4's RTL with its planted errors (`make front-probe`),
  beside the hand mutants of revisions 2 and 3 and the port comparison of
  revision 3 with revision 2 (`make bench-checks`).
- On a netlist the tap run measures one chain under CHAIN, and the scan
  simulation checks every chain and 75 captures but not the capture pulses.
- The congestion maps of runs/compact.rst count the route guides' wires per
  gcell and read higher than the router's own totals.
- CI takes 29.6 minutes in a clean clone (ci22, runs/rev4e.rst), over its aim
  of 20. The two benches with mutants and the front gate probe's planted
  errors, built one after another, are the longest steps.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Build and test

| Target | Runs or builds |
|---|---|
| `make ci` | the test command: the reference model, the unit tests, the slot-compare proofs and the corner and leakage cases, the sign-off bench with coverage and mutants on revisions 4 and 5 (`make bench`), the front gate probe on revision 4 with its planted errors (`make front-probe`), the flow through placement with its checks (`make ci-flow`), and the same for revision 4, the compact layout and speed grade 1200 without the early sign-off run (`make rev4-ci-flow`, `make compact-ci-flow`, `make grade-ci-flow`) |
| `make rev4-sources`, `make rev5-sources` | the sources of revisions 4 and 5: the patches of eco/, rev2/, rev3/ and rev4/, or of eco/ and rev5/, applied to a copy of release 1.0's locked RTL, bench and model in the build folder, with the bench cases of the patched model |
| `make gds`, `make views` | release 1.0's layout in `BUILD` and its hand-off views, with one SPEF for SS and FF, since the kit's extraction has one corner |
| `make rev4`, `make compact`, `make grade` | the chip's layouts: revision 4 in release 1.0's outline and in the compact outline, and revision 5 at 833 ps (about 5 minutes each with 8 layout threads); `make rev4-views` and the like write their views, `make rev4-own`, `compact-own` and `grade-own` run their own checks, and `make rev4-breakdown`, `compact-breakdown` and the clock report targets their reports |
| `make signoff` | release 1.0 and the three layouts with their views, then the sign-off command `signoff` on each configuration (signoff/dassie_corr.toml, _rev3 for revision 4 in release 1.0's outline, _compact and _1200, about 20 minutes each with 12 cores and up to 36 GB, one after another), the own checks of each layout and the bench checks (`make bench-checks`) |
| `make grade-place`, `make clock-report`, `make power-breakdown`, `make latency` | reports: the grade's worst slack by unit, insertion delay and the port registers' skew, cell power by unit, and the output latency of five bench runs |

`.ci/run` calls the test command as `make -j 5 --output-sync=target ci`, so
the two bench runs start beside the flows and each step's log is printed
whole when the step ends. Each bench run takes 5 cores (`BENCH_THREADS`) and
the early run 12 (`EARLY_THREADS`).

Every check of the design is the sign-off command's own, and only SIGNOFF PASS
is signed off: `make signoff` fails unless all four runs end in SIGNOFF PASS
and every own check and bench check passes. `SIGNOFF_FLAGS=--release` adds
the release bars.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD,
KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts (read
in place from `$FLOW_HOME`) and the team's synthesis, layout, simulation and
equivalence tools. Everything that names the team's tools stands in tools/, and
tools/README.rst gives their versions and the step each one runs.
