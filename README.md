# dassie-corr

dassie-corr is one slice of a radio-telescope FX correlator ASIC in ASAP7 at
1.0625 GHz. It takes one coarse band of all 32 signal paths of a 16-antenna,
dual-polarized station, splits each path into 32 channels with a 4-tap
polyphase filter and a 32-point FFT, applies a per-path, per-channel complex
weight, turns the data around in a rotating frame store, and forms all 544
correlation products of every channel over 16 spectra in 17 complex
multiply-accumulate cells. A byte-wide register ring configures it, and an
IEEE 1149.1 port reaches scan and memory test. It holds 12 SRAM macros and
about 52,000 placed cells, and is placed twelve times on the chip.

![run14, standard cells by unit (make unit-picture)](runs/units.png)

Release 1.0 is signed off: `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of e72a061 rebuilt the run14 layout byte for byte and ended in
SIGNOFF PASS with the release bars, 30 checks passed and 4 not applicable
(release1). The project's own checks pass on the same layout.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 1,062 dumps per 1,000 cycles | 1,062.5 | sign-off bench, run14 | f67c3e1 |
| Setup at SS, 0.63 V, 100 C, routed | 0 ps or better at 941 ps | +65.6 ps, every mode (sign-off) | run14 | f67c3e1 |
| Hold at SS and FF, routed | 0 ps or better | +7.3 ps at FF, every mode (sign-off) | run14 | f67c3e1 |
| Port registers' clock arrival | within 5% of the period of the mean | 7.9 ps of 47.1 ps (core_clk, sign-off) | run14 | f67c3e1 |
| Utilization at first placement | 54% | 54.02% floorplan, 56.06% routed | run14 | f67c3e1 |
| Placed cells | about 52,000 | 46,965 cells and 5,570 taps placed; 51,964 cells routed | run14 | f67c3e1 |
| SLVT share | at most 35% | 5.8% of 51,964 cells | own check on run14 | f67c3e1 |
| Static IR drop at full load | at most 2.4% per rail | VSS 1.86%, VDD 1.23%; estimate | run14 | f67c3e1 |
| Idle cell power | at most 15% of full load | 6.1%; estimate | own check on run14 | f67c3e1 |
| Partial-load cell power | at most 50% of full load | 46.9%; estimate | own check on run14 | f67c3e1 |
| Power at full load | (figure) | 79.7 mW at TT, 53.1 mW of it sign-off's memory model; cells 31.4 mW by the own check; estimate | run14 | f67c3e1 |
| Global routing | no overflow | 0 gcells over | run14 | f67c3e1 |
| Equivalence, final netlist to synthesis and to RTL | pass | pass; 598 of 28,964 RTL points rest on random runs | run14 | f67c3e1 |
| Bench, on RTL and on both netlists | all runs pass | 15 of 15 bench items with the back-branch bench, gatesim 20 of 20 | run14 | f67c3e1 |
| Coverage | 90% of lines and branches | 99.3% lines, 96.5% branches | run14 | f67c3e1 |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20; the survivor is proved unreachable | run14 | f67c3e1 |
| DRC, LVS, routing | clean | 0 violations, 0 opens or shorts | run14 | f67c3e1 |
| Memory test and TAP on the final netlist | pass | pass | own check on run14 | f67c3e1 |

The drop and every power figure rest on the memories' typical-only views and
their stated loads, so they are estimates; so are the timing paths through
the memories. runs/runs.rst lists every run and runs/closure.rst records how
these figures were reached. runs/drop_vss.png and runs/drop_vdd.png map the
drop (scripts/drop_map.py, from the drop check's voltage files), and
runs/power_breakdown.rst splits the cell power by unit and group.

## Closed and open

Closed with margin since the first full pass (run7): the partial-load ratio
from 49.7% to 46.9%, the VSS drop from 2.30% to 1.86% and the VDD drop from
1.78% to 1.23%, global-route overflow from 62 gcells to none, setup from
+41.9 to +65.6 ps, and the surviving mutants 19 and 98, which the back-branch
bench now catches. Mutant 2 survives; tests/bench/slot_compare.py enumerates
every reachable state of the crossbar's fill and shows that none tells it
apart (tb/README.rst). The slice drops 1.86% of the 2.4% at full load with
ideal bumps, so at 1.25 times full load it takes 2.33% of the 3% and leaves
0.67% for the chip's bumps, package and grid (doc/integration.rst).

Open and thin:

- Hold is +7.3 ps at FF, from the filter's sum to the transpose store.
- The rtl check proves 28,366 of 28,964 points; 598, in the transform's
  multipliers, rest on 20,000 random cycles.
- At a release only the design's own bench counts for mutants and coverage:
  93.3% and 95.0% of the mutants (19 and 98 survive there), against 85% and
  70%.
- On a netlist the tap run measures one chain under CHAIN, and the own scan
  simulation shifts every chain and checks 75 captures; the capture pulses
  are not counted on a netlist.
- Every power, drop and memory timing figure is an estimate, since the
  memories have typical-only views.

## Hand-off views

`make views` writes, from the final layout of `BUILD`, the timing model at
SS and at FF and the constraints of each mode, each in a session of its own,
the abstract with the bump pads as supply pins, and the full-load power at
TT. `make views-commit` copies them into views/, where sign-off compares them
with every build:

| View | File |
|---|---|
| Abstract | views/dassie_corr.lef |
| Timing model, SS and FF (no driving cell in the arcs) | views/dassie_corr_SS.lib, views/dassie_corr_FF.lib |
| Constraints, readable without the sign-off's helpers | views/dassie_corr_func.sdc, _shift, _capture, _mbist |
| Full-load power at TT by group | views/dassie_corr_power.txt |
| GDS, final netlist, parasitics | build outputs: 6_final.gds, 6_final.v, 6_final.spef |

The kit's extraction rules have one corner, so one SPEF serves SS and FF.
doc/integration.rst tells the chip team where twelve slices may stand, how
the ring, the TAPs, clocks and resets join, the port budgets, insertion
delay, power and supply share; `make twelve` places the abstract twelve
times and checks pads, ring ports and overlap.

## RTL freeze and outline

The RTL was frozen at 800ff6c and changed once since, at 5a90b88, where
runs/power_breakdown.rst called for clock gates on six register groups that
load far less often than they are clocked. From here an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed and
stands in the limits as a goal:

| Die | Width | Height | Area |
|---|---|---|---|
| dassie_corr | 215.136 um | 179.280 um | 38,569.6 um2 |

The core equals the die. 12 memories take 13,645.8 um2 of it.

## Release 1.0

| Item | Value |
|---|---|
| Commit | e72a061 (later commits change documents only) |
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
slot-compare proof, the sign-off bench with coverage and mutants, and the
flow through placement with its checks (`make ci-flow`: synthesis,
floorplan, placement, the early sign-off run, equivalence, every mode's
constraints and the floorplan check). `.ci/run` calls it as `make -j 5
--output-sync=target ci`, so the bench runs beside the flow and each step's
log is printed whole when the step ends. The bench's sign-off run takes 10
cores (`BENCH_THREADS`) and the early run 12 (`EARLY_THREADS`), and the
bench's configuration is `BENCH_CONFIG`, which defaults to revision 1's
(`signoff/dassie_corr_eco1.toml`).

`make signoff` builds the layout from a clean checkout to the GDS and the
views (about 10 minutes with 8 layout threads on this machine) and runs
every check of the sign-off (about 35 minutes with 8 cores, up to 36 GB);
`SIGNOFF_FLAGS=--release` adds the release bars. `make own-checks scan-sim
netlist-sim self-tests` then runs the project's own checks on the final
layout: the idle and partial-load power ratios, the SLVT share, the
four-state reset run, utilization and bump feed points, the scan shift and
capture through every chain, the bench's memory test and TAP runs on the
netlist, and a run of each of these on a broken input. `make clock-report`
gives insertion delay by branch and the port registers' skew, `make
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
| constraints/ | SDC by mode, clock and interface |
| flow/ | the layout scripts |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration and its locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the run table and run records |
| views/ | the hand-off views of the signed-off layout, written by make views |
