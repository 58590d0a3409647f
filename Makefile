# synthesis, floorplan and placement of dassie_corr, with the tool of each step set in tools/tools.mk

DESIGN ?= design.json
BUILD ?= build/flow
# the patched sources of revisions 1 and 2, on which revisions 5 and 4 build, and the layout of grade 1200
ECO_BUILD = build/eco1
REV2_BUILD = build/rev2
GRADE_BUILD = build/grade1200
THREADS ?= 4
LAYOUT_THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/dassie_corr.toml
MODES = func shift capture mbist
# the constraints of the speed grade, one file a mode, read by every tool
SDC_DIR ?= constraints
export FLOW_SDC_DIR = $(SDC_DIR)
MAIN_SDC = $(SDC_DIR)/func.sdc

include tools/tools.mk

TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['top'])")
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc)
FLOOR_SCRIPTS := $(addprefix flow/,setup.tcl libraries.tcl rc.tcl floorplan.tcl kept_cells.tcl scan_swap.tcl \
	macros.tcl pins.tcl bumps.tcl grid.tcl)
PLACE_SCRIPTS := $(addprefix flow/,setup.tcl libraries.tcl rc.tcl place.tcl scan_stitch.tcl checks.tcl)

.PHONY: synth floorplan place constraints ir picture check-floorplan early equivalence ci-flow clean \
	model unit bench ci

synth: $(BUILD)/1_synth.v $(BUILD)/synth_reports/units.txt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
ir: $(BUILD)/ir_drop.txt
picture: $(BUILD)/place.png

$(BUILD)/files.txt: $(DESIGN)
	mkdir -p $(BUILD)
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN)'))['files']))" > $@
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN)')).get('inc') or []))" > $(BUILD)/includes.txt

$(BUILD)/1_synth.v: $(BUILD)/files.txt $(RTL) $(CONSTRAINTS) tools/synth.tcl
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

# the cell count by unit, from a second synthesis that the floorplan does not wait for
$(BUILD)/synth_reports/units.txt: $(BUILD)/1_synth.v scripts/unit_cells.py
	$(SYNTHESIZE_BY_UNIT) > $(BUILD)/synth_units.log 2>&1 || (tail -20 $(BUILD)/synth_units.log; exit 1)
	python3 scripts/unit_cells.py $(BUILD)/synth_reports/cells_by_unit.txt $< | tee $@

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOOR_SCRIPTS) $(CONSTRAINTS)
	$(BEFORE_SPARES) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	! $(CONSTRAINT_WARNINGS) $(BUILD)/floorplan.log
	grep -E "^(outline|utilization|scan swap)" $(BUILD)/floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS)
	$(BEFORE_SPARES) $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	! $(CONSTRAINT_WARNINGS) $(BUILD)/place.log
	cat $(BUILD)/place_wns.txt

# every mode's constraints on the placed design
constraints: $(BUILD)/3_place.odb
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode $(BEFORE_SPARES) $(LAYOUT) flow/mode_check.tcl > $(BUILD)/mode_$$mode.log 2>&1 || \
	    { tail -20 $(BUILD)/mode_$$mode.log; exit 1; }; \
	  ! $(CONSTRAINT_WARNINGS) $(BUILD)/mode_$$mode.log || exit 1; \
	  echo "$$mode: `tail -2 $(BUILD)/mode_$$mode.txt | tr '\n' ' '`"; \
	done

$(BUILD)/ir_drop.txt: $(BUILD)/3_place.odb flow/ir.tcl flow/bumps.tcl
	$(LAYOUT_TYPICAL) flow/ir.tcl > $(BUILD)/ir.log 2>&1 || (tail -20 $(BUILD)/ir.log; exit 1)
	grep -E "Net|Total power|Worstcase IR drop|Percentage" $@

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# the placed utilization, in percent: the starting 54% with the placement's repair
PLACED_UTILIZATION ?= 53 55

# the compact outline gives its size and the memory with a channel of its own (FLOORPLAN_OPTIONS), and the
# fault of a turned memory takes one that shares its channel (FLOORPLAN_TURNED)
FLOORPLAN_OPTIONS ?=
FLOORPLAN_TURNED ?= u_rotator.u_weights.u_macro

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def --platform $(PLATFORM_DIR) \
		--avoided $(BUILD)/scan_avoided_ends.txt --utilization $(PLACED_UTILIZATION) $(FLOORPLAN_OPTIONS)
	python3 scripts/test_check_floorplan.py $(BUILD)/3_place.def --platform $(PLATFORM_DIR) \
		--avoided $(BUILD)/scan_avoided_ends.txt --scratch $(BUILD)/check_test --turned $(FLOORPLAN_TURNED) \
		-- --utilization $(PLACED_UTILIZATION) $(FLOORPLAN_OPTIONS)
	$(LAYOUT) scripts/flow_faults.tcl > $(BUILD)/flow_faults.log 2>&1 || (tail -20 $(BUILD)/flow_faults.log; exit 1)
	grep -E "^ok|passed" $(BUILD)/flow_faults.log

# Sign-off sizes its pool of sessions by -j, so the early run needs 12 (4 modes at 3 corners). With
# fewer, the audits of capture and mbist wait until those of func and shift have ended.
EARLY_THREADS ?= 12

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -D design_file=$(DESIGN) -D build=$(BUILD) \
		-j $(EARLY_THREADS)

equivalence: $(BUILD)/3_place.odb
	$(EQUIVALENCE) $(BUILD) $(TOP) $(BUILD)/3_place.v $(PLATFORM_DIR)

# the early run is the longest check on the placement, so it goes first
ci-flow: synth floorplan place early equivalence constraints check-floorplan

clean:
	rm -rf $(BUILD)

# reference model: cycle model of the store and array schedule for 9 to 17 cells
model:
	python3 -m model.check

# unit testbenches, each in a folder of its own
UNIT_TESTS = fft32 front corner_turn array infra
UNIT_RUNS = $(addprefix unit-,$(UNIT_TESTS))

.PHONY: $(UNIT_RUNS)
unit: $(UNIT_RUNS)

$(UNIT_RUNS): unit-%:
	tests/unit/run_$*.sh

# the top-level bench as sign-off runs it, with its coverage and mutants, on the configuration of each
# revision that the chip takes: revision 4 (grade 1062, whose compact layout has the same RTL and bench)
# and revision 5 (grade 1200)
BENCH_THREADS ?= 5
BENCH_ONLY = lock,design,bench,coverage,mutants

.PHONY: bench bench-rev4 bench-rev5 front-probe
bench: bench-rev4 bench-rev5

bench-rev4: rev4-sources
	signoff run signoff/dassie_corr_rev3.toml --only $(BENCH_ONLY) -j $(BENCH_THREADS)

bench-rev5: rev5-sources
	signoff run signoff/dassie_corr_1200.toml --only $(BENCH_ONLY) -j $(BENCH_THREADS)

# the front gate probe of revisions 3 and 4 on revision 4's RTL, and each planted error caught. It reads
# signals inside the design by name, which the mutants' flat netlist does not keep, so it runs here and
# not as an extra bench of the configuration.
front-probe: rev4-sources
	FRONT_SOURCES=$(REV4_SRC) tests/bench/run_front_probe.sh
	FRONT_SOURCES=$(REV4_SRC) tests/bench/run_front_probe.sh --errors

# With make -j, the two benches start first and the flows beside them, and the short checks fill the
# remaining slots. .ci/run gives the job count.
ci: bench ci-flow model unit bench-proofs front-probe grade-ci-flow rev4-ci-flow compact-ci-flow

# worst setup slack by unit on the placed design
unit-slack: $(BUILD)/3_place.odb flow/unit_slack.tcl
	$(LAYOUT) flow/unit_slack.tcl > $(BUILD)/unit_slack.log 2>&1 || (tail -20 $(BUILD)/unit_slack.log; exit 1)
	cat $(BUILD)/unit_slack.txt

# clock tree, routing, fill and the layout for sign-off
REPAIR_MODES = mbist capture shift
STAGE_SCRIPTS := $(addprefix flow/,setup.tcl corners.tcl rc.tcl checks.tcl stage.tcl)
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# a layout script with its log, whose tail is shown if it fails
layout_step = $(LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(2).log; exit 1; }; \
	! $(CONSTRAINT_WARNINGS) $(BUILD)/$(2).log

.PHONY: cts global-route route final gds clock-report power-sources signoff

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/final_timing.txt
gds: $(BUILD)/6_final.gds

# Spare groups as fixed cells between placement and the clock tree, for a layout that carries them from
# its placement (revision 3): with PLACED_SPARES = 1 the tree reads 3_spares, and the constraint checks
# of every later stage accept the spare flops' tied clocks (FLOW_SPARES, set by the caller). The
# floorplan and the placement run without the list, which names flops that they do not have yet.
PLACED_SPARES ?= 0
SPARE_LIST = $(BUILD)/spare_cells.txt
PLACED_STAGE = $(if $(filter 1,$(PLACED_SPARES)),3_spares,3_place)
SPARES_PLACED = $(if $(filter 1,$(PLACED_SPARES)),FLOW_PLACED=3_spares)
BEFORE_SPARES = $(if $(filter 1,$(PLACED_SPARES)),env -u FLOW_SPARES)

.PHONY: place-spares
place-spares: $(BUILD)/3_spares.odb

# the farthest that a register may lie from its nearest group, in um
SPARE_GROUP_LIMIT ?= 18.0

$(BUILD)/3_spares.odb: $(BUILD)/3_place.odb flow/place_spares.tcl flow/setup.tcl flow/checks.tcl scripts/spare_reach.py
	$(call layout_step,flow/place_spares.tcl,place_spares)
	cat $(BUILD)/spares_summary.txt
	python3 scripts/spare_reach.py $(BUILD)/3_spares.def $(SPARE_LIST) --limit $(SPARE_GROUP_LIMIT) --type-limit 25 \
	  > $(BUILD)/spare_reach.txt || \
	  { cat $(BUILD)/spare_reach.txt; exit 1; }
	cat $(BUILD)/spare_reach.txt

# func first, then each other mode on the result of the one before
$(BUILD)/4_cts.odb: $(BUILD)/$(PLACED_STAGE).odb flow/cts.tcl flow/mode_repair.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)
	$(SPARES_PLACED) $(call layout_step,flow/cts.tcl,cts)
	FLOW_STAGE=cts FLOW_MODE=mbist FLOW_IN=4_1_cts FLOW_OUT=4_2_cts $(call layout_step,flow/mode_repair.tcl,cts_mbist)
	FLOW_STAGE=cts FLOW_MODE=capture FLOW_IN=4_2_cts FLOW_OUT=4_3_cts $(call layout_step,flow/mode_repair.tcl,cts_capture)
	FLOW_STAGE=cts FLOW_MODE=shift FLOW_IN=4_3_cts FLOW_OUT=4_cts $(call layout_step,flow/mode_repair.tcl,cts_shift)
	for mode in func $(REPAIR_MODES); do echo "$$mode"; cat $(BUILD)/cts_$${mode}_timing.txt; done

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/mode_repair.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)
	$(call layout_step,flow/global_route.tcl,grt)
	FLOW_STAGE=grt FLOW_MODE=mbist FLOW_IN=5_1_grt_func FLOW_OUT=5_1_grt_mbist $(call layout_step,flow/mode_repair.tcl,grt_mbist)
	FLOW_STAGE=grt FLOW_MODE=capture FLOW_IN=5_1_grt_mbist FLOW_OUT=5_1_grt_capture $(call layout_step,flow/mode_repair.tcl,grt_capture)
	FLOW_STAGE=grt FLOW_MODE=shift FLOW_IN=5_1_grt_capture FLOW_OUT=5_1_grt $(call layout_step,flow/mode_repair.tcl,grt_shift)
	cat $(BUILD)/grt_congestion.txt
	for mode in func $(REPAIR_MODES); do echo "$$mode"; cat $(BUILD)/grt_$${mode}_timing.txt; done

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/route.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)
	$(call layout_step,flow/route.tcl,route)
	cat $(BUILD)/route_summary.txt

# fill, checks, the final DEF and parasitics, then the timing of every mode, whose summary comes last
$(BUILD)/final_timing.txt: $(BUILD)/5_2_route.odb flow/finish.tcl flow/final_timing.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS)
	rm -f $@
	$(call layout_step,flow/finish.tcl,finish)
	cat $(BUILD)/finish_summary.txt
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode $(call layout_step,flow/final_timing.tcl,final_$$mode) || exit 1; \
	done
	for mode in $(MODES); do echo "$$mode"; cat $(BUILD)/final_$$mode.txt; done > $@.part
	mv $@.part $@
	cat $@

$(BUILD)/6_final.gds: $(BUILD)/final_timing.txt scripts/merge_gds.py
	python3 scripts/merge_gds.py $(BUILD)/6_final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram'

# cells coloured by unit, memories and pin sides, from any placed or routed DEF
PICTURE_DEF ?= $(BUILD)/6_final.def
PICTURE ?= $(BUILD)/units.png

.PHONY: unit-picture
unit-picture: $(PICTURE)

$(PICTURE): $(PICTURE_DEF) scripts/unit_picture.py
	python3 scripts/unit_picture.py $(PICTURE_DEF) $@ --lef $(GDS_LEFS)

# the tree by branch and the port registers in every mode, then the same report refusing a moved register
clock-report: $(BUILD)/final_timing.txt flow/clock_report.tcl scripts/clock_faults.tcl
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode FLOW_SPEF=$(BUILD)/6_final.spef $(call layout_step,flow/clock_report.tcl,clock_$$mode) || exit 1; \
	  cat $(BUILD)/clock_$$mode.txt; \
	done
	$(call layout_step,scripts/clock_faults.tcl,clock_faults)
	FLOW_DESIGN=$(BUILD)/6_final.def FLOW_REPORT=$(BUILD)/clock_faults/kept.txt \
		$(call layout_step,flow/clock_report.tcl,clock_faults_kept)
	! FLOW_DESIGN=$(BUILD)/clock_faults/moved.def FLOW_REPORT=$(BUILD)/clock_faults/moved.txt \
		$(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_faults_moved.log 2>&1
	grep -A3 "^FAIL" $(BUILD)/clock_faults/moved.txt

# hand-off views: a timing model for each corner and the constraints of each mode, each in a session
# of its own, the abstract with its pads as supply pins, and the full-load power. The copies in
# views/ are compared with these by sign-off.
VIEWS = $(BUILD)/views
# the memory loads of the full-load power
POWER_LIMITS ?= signoff/dassie_corr.limits.toml
# each view gets a header of its own in place of the writing tool's stamp
view_header = { echo "$(1) generated by make views (flow/views.tcl) from the final layout of dassie_corr$(2)"; \
	sed '/generated-by: /d' $(3); }

.PHONY: views views-commit chain-tails
views: $(BUILD)/final_timing.txt flow/views.tcl scripts/abstract_lef.py scripts/power_view.py
	for corner in SS FF; do \
	  FLOW_VIEW=model FLOW_CORNER=$$corner $(call layout_step,flow/views.tcl,views_$$corner) || exit 1; \
	done
	for mode in $(MODES); do \
	  FLOW_VIEW=sdc FLOW_CORNER=SS FLOW_MODE=$$mode $(call layout_step,flow/views.tcl,views_$$mode) || exit 1; \
	done
	python3 scripts/abstract_lef.py $(BUILD)/views_raw/dassie_corr.lef $(BUILD)/6_final.def $(BUILD)/views_raw/pads.lef
	$(call view_header,#,; the bump pads are the supply pins,$(BUILD)/views_raw/pads.lef) > $(VIEWS)/dassie_corr.lef
	for corner in SS FF; do \
	  $(call view_header,/*, at $$corner; memory arcs rest on typical-only views and are estimates */,\
	    $(BUILD)/views_raw/dassie_corr_$$corner.lib) > $(VIEWS)/dassie_corr_$$corner.lib || exit 1; \
	done
	for mode in $(MODES); do \
	  $(call view_header,#,; mode $$mode at SS,$(BUILD)/views_raw/dassie_corr_$$mode.sdc) > $(VIEWS)/dassie_corr_$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory $(OWN_BUILD)/power/workload.power
	python3 scripts/power_view.py $(OWN_BUILD)/power/workload.power $(BUILD)/6_final.def $(POWER_LIMITS) \
		$(VIEWS)/dassie_corr_power.txt
	ls -l $(VIEWS)

# the views of a build as the committed ones
views-commit: views
	mkdir -p views
	cp $(VIEWS)/* views/

# mutants that no input can show, proved by enumeration, and the cases of the corner bench and the
# leakage run up to date
bench-proofs: rev4-sources
	python3 tests/bench/slot_compare.py
	python3 tests/bench/skipped_copy.py
	python3 tests/bench/ack_reset_value.py
	python3 tests/bench/return_gate.py
	python3 tests/bench/rotator_tag.py
	python3 tests/bench/rotator_valid.py
	python3 tests/bench/gen_corner_cases.py --check
	python3 tests/bench/gen_leakage_cases.py --check

# the back clock branch check on the RTL, and each planted fault caught
back-branch:
	tests/bench/run_back_branch.sh
	tests/bench/run_back_branch.sh --errors

# cycles from the last sample of each frame to its first output word, on five of the bench's runs
latency:
	tests/bench/run_latency.sh

# the twelve slices on the chip's bump grid, then the check seen failing on broken placements and abstracts,
# first the release's row on its abstract, then the compact layout's upright row at 200 um on the compact
# abstract, which fails while that abstract is missing
LEF ?= views/dassie_corr.lef
COMPACT_LEF ?= views/compact/dassie_corr.lef
.PHONY: twelve bench-proofs back-branch latency
twelve:
	python3 scripts/place_twelve.py $(LEF) tests/cases/placement_reference.txt
	python3 scripts/test_place_twelve.py --lef $(LEF) --scratch $(BUILD)/twelve
	python3 scripts/place_twelve.py $(COMPACT_LEF) tests/cases/placement_compact.txt
	python3 scripts/test_place_twelve.py --lef $(COMPACT_LEF) --row compact --scratch $(BUILD)/twelve_compact

# the scan chains' ends into tdo, for the sign-off configuration's crossing entry
chain-tails: $(BUILD)/3_place.odb scripts/chain_tails.py
	python3 scripts/chain_tails.py $(BUILD)/scan_chains.txt $(SIGNOFF_CONFIG)

# the feed points of 'make ir' into the sign-off configuration
power-sources: $(BUILD)/ir_drop.txt scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/power_sources.toml $(BUILD)/3_place.def $(SIGNOFF_CONFIG)

# from a clean checkout to the GDS of release 1.0, which the layouts of grade 1062 in its outline keep
# to, and of the three layouts that the chip takes (revision 4 in release 1.0's outline and in the
# compact outline, revision 5 at grade 1200), then for each its sign-off configuration and the project's
# own checks; only SIGNOFF PASS of all four and passing own checks pass. SIGNOFF_FLAGS=--release adds
# the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
signoff_passed = tail -n 1 $(1) | grep -qx "SIGNOFF PASS.*" || { echo "$(1): not signed off"; false; }
sign_off_release = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D design_file=$(DESIGN) -D build=$(BUILD) \
	$(SIGNOFF_FLAGS) | tee $(BUILD)/signoff.out
sign_off_grade = signoff run $(SIGNOFF_GRADE_CONFIG) -j $(SIGNOFF_THREADS) -D release=$(BUILD) $(SIGNOFF_FLAGS) \
	| tee $(GRADE_BUILD)/signoff.out
sign_off_rev4 = signoff run $(SIGNOFF_REV4_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) | tee $(REV4_BUILD)/signoff.out
sign_off_compact = signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) | tee $(COMPACT_BUILD)/signoff.out
own_passed = tail -n 40 $(1)/own_signoff.out; [ "`cat $(1)/own_signoff.status`" = 0 ] || { echo "own checks on $(1) failed"; false; }
# one layout's own checks into its folder, with their status
own_into = $(MAKE) --no-print-directory $(1) > $(2)/own_signoff.out 2>&1; echo $$? > $(2)/own_signoff.status

.PHONY: signoff signoff-release signoff-grade signoff-rev4 signoff-compact own-signoff
# the own checks of the four layouts run one after another beside the sign-off runs, which take turns
# for memory
signoff: $(BUILD)/6_final.gds views grade grade-views rev4-views compact-views
	status=0; \
	{ $(call own_into,own-signoff,$(BUILD)); $(call own_into,rev4-own,$(REV4_BUILD)); \
	  $(call own_into,compact-own,$(COMPACT_BUILD)); $(call own_into,grade-own,$(GRADE_BUILD)); } & \
	own=$$!; \
	{ $(MAKE) --no-print-directory bench-checks > $(BENCH_CHECKS).out 2>&1; echo $$? > $(BENCH_CHECKS).status; } & \
	bench=$$!; \
	$(sign_off_release); \
	$(call signoff_passed,$(BUILD)/signoff.out) || status=1; \
	$(sign_off_rev4); \
	$(call signoff_passed,$(REV4_BUILD)/signoff.out) || status=1; \
	$(sign_off_compact); \
	$(call signoff_passed,$(COMPACT_BUILD)/signoff.out) || status=1; \
	$(sign_off_grade); \
	$(call signoff_passed,$(GRADE_BUILD)/signoff.out) || status=1; \
	wait $$own; \
	wait $$bench; \
	tail -n 30 $(BENCH_CHECKS).out; [ "`cat $(BENCH_CHECKS).status`" = 0 ] || { echo "bench checks failed"; status=1; }; \
	$(call own_passed,$(BUILD)) || status=1; \
	$(call own_passed,$(REV4_BUILD)) || status=1; \
	$(call own_passed,$(COMPACT_BUILD)) || status=1; \
	$(call own_passed,$(GRADE_BUILD)) || status=1; \
	exit $$status

signoff-release: $(BUILD)/6_final.gds views
	status=0; \
	$(sign_off_release); \
	$(call signoff_passed,$(BUILD)/signoff.out) || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status

signoff-rev4: rev4-views
	status=0; \
	$(sign_off_rev4); \
	$(call signoff_passed,$(REV4_BUILD)/signoff.out) || status=1; \
	$(MAKE) --no-print-directory rev4-own || status=1; \
	exit $$status

signoff-compact: compact-views
	status=0; \
	$(sign_off_compact); \
	$(call signoff_passed,$(COMPACT_BUILD)/signoff.out) || status=1; \
	$(MAKE) --no-print-directory compact-own || status=1; \
	exit $$status

signoff-grade: grade grade-views
	status=0; \
	$(sign_off_grade); \
	$(call signoff_passed,$(GRADE_BUILD)/signoff.out) || status=1; \
	$(MAKE) --no-print-directory grade-own || status=1; \
	exit $$status

# The revisions' own bench checks, outside sign-off's draw of mutants: the hand mutants of revision 2's and
# revision 3's changes, revision 3's port traces against revision 2's over every bench run with the
# comparison seen failing on a changed enable, and the front gate probe on revision 4 with its planted
# errors, as in CI. They run on the RTL beside the sign-off runs of make signoff.
BENCH_CHECKS = build/bench_checks
BENCH_CHECK_LIST = tests/bench/rev2_mutants.sh \
	"python3 tests/bench/compare_ports.py $(REV3_SRC)/rtl" "python3 tests/bench/compare_ports.py --self-test" \
	tests/bench/rev3_mutants.sh "$(MAKE) --no-print-directory front-probe"

.PHONY: bench-checks
bench-checks: rev2-sources rev3-sources rev4-sources
	status=0; \
	for check in $(BENCH_CHECK_LIST); do \
	  echo "== $$check"; \
	  $$check || { echo "bench check $$check failed"; status=1; }; \
	done; \
	exit $$status

# every own check of one layout, each run even when one before it failed
OWN_SIGNOFF = own-power own-slvt own-reset own-floorplan scan-sim netlist-sim self-tests
own-signoff:
	status=0; \
	for check in $(OWN_SIGNOFF); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# the project's own sign-off checks, on the final layout of BUILD where there is one, else on its placement
include tools/own.mk

# a netlist run with the plusargs that every bench run of the design takes (revision 1: its cases)
OWN_PLUSARGS ?=
OWN_SIM = $(call NETLIST_SIM,$(1),$(2)) $(OWN_PLUSARGS)

OWN_STAGE ?= $(if $(wildcard $(BUILD)/6_final.def),6_final,3_place)
OWN_NETLIST ?= $(BUILD)/$(OWN_STAGE).v
OWN_DEF ?= $(BUILD)/$(OWN_STAGE).def
OWN_FIRST_DEF ?= $(BUILD)/2_floorplan.def
# the spare stage's list of spare cells, on a layout that has them
OWN_SPARES ?=
OWN_SPEF ?= $(if $(filter 6_final,$(OWN_STAGE)),$(wildcard $(BUILD)/6_final.spef))
OWN_BUILD ?= build/own/$(notdir $(BUILD))

MEMORY_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
MEMORY_MODELS = $(addprefix tb/models/,$(addsuffix .sv,$(MEMORY_MASTERS)))
CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CELL_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
LAYOUT_LEF = $(CELL_LEF) $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MEMORY_MASTERS)))
BENCH_SOURCES = $(wildcard tb/*.sv tb/models/*.sv)
POWER_RUNS = workload idle partial

# a bench log must end on its pass line
bench_passed = tail -n 1 $(1) | grep -qx "BENCH PASS" || { tail -20 $(1); exit 1; }
netlist_files = python3 scripts/netlist_files.py --design $(DESIGN) --config $(SIGNOFF_CONFIG) --netlist $(1) \
	--cells $(OWN_BUILD)/cells.sv --output $(2)

.PHONY: own-checks own-power power-breakdown own-slvt own-reset own-floorplan scan-sim netlist-sim self-tests own-lint \
	bump-rails pin-heights

own-checks:
	status=0; \
	for check in own-power own-slvt own-reset own-floorplan; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

$(OWN_BUILD)/cells.sv: $(OWN_NETLIST) scripts/liberty_models.py
	python3 scripts/liberty_models.py --liberty $(CELL_LIBERTY) --lef $(CELL_LEF) --netlist $(OWN_NETLIST) \
		--skip $(MEMORY_MASTERS) --output $@

# power: each run once to find its window, then again for the activity of that window alone
$(OWN_BUILD)/power.f: $(OWN_BUILD)/cells.sv $(DESIGN) $(BENCH_SOURCES) tests/netlist/tb_power.sv scripts/netlist_files.py
	$(call netlist_files,$(OWN_NETLIST),$@) --extra tests/netlist/tb_power.sv

.PRECIOUS: $(OWN_BUILD)/power/%.window $(OWN_BUILD)/power/%.saif

$(OWN_BUILD)/power/%.window: $(OWN_BUILD)/power.f
	mkdir -p $(@D)
	$(call OWN_SIM,$<,tb_power) +test=$* > $(@D)/$*_window.log 2>&1 || { tail -20 $(@D)/$*_window.log; exit 1; }
	grep "^POWER_WINDOW" $(@D)/$*_window.log > $@

$(OWN_BUILD)/power/%.saif: $(OWN_BUILD)/power/%.window
	$(call OWN_SIM,$(OWN_BUILD)/power.f,tb_power) +test=$* \
		$(call SIM_ACTIVITY,$@,tb_power.bench.dut,$$(sed -n 's/.*from_ps=\([0-9]*\).*/\1/p' $<)) \
		> $(@D)/$*_activity.log 2>&1 || { tail -20 $(@D)/$*_activity.log; exit 1; }
	grep "^POWER_WINDOW" $(@D)/$*_activity.log | cmp -s - $< || { echo "the window of run $* moved"; exit 1; }

$(OWN_BUILD)/power/%.power: $(OWN_BUILD)/power/%.saif $(OWN_DEF) scripts/power.tcl
	env POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_SCOPE=tb_power/bench/dut POWER_ACTIVITY=$< \
		POWER_RESULT=$@ $(POWER_ANALYSIS) scripts/power.tcl > $(@D)/$*_power.log 2>&1 || \
		{ tail -20 $(@D)/$*_power.log; exit 1; }

own-power:
	$(MAKE) --no-print-directory -j 3 $(foreach run,$(POWER_RUNS),$(OWN_BUILD)/power/$(run).power)
	python3 scripts/power_ratio.py --full $(OWN_BUILD)/power/workload.power --idle $(OWN_BUILD)/power/idle.power \
		--partial $(OWN_BUILD)/power/partial.power

# A revision's own power targets: the partial share, and full-load and idle power at most those of
# POWER_REFERENCE's results, compared unrounded. The comparison is then seen failing against the run's
# own partial result taken as the reference of full load.
POWER_REFERENCE ?=
# or full-load and idle figures in mW, recorded from an earlier layout
POWER_REFERENCE_MW ?=
PARTIAL_TARGET_PCT ?= 50
PARTIAL_AIM_PCT ?=
power_targets = python3 scripts/power_ratio.py --full $(OWN_BUILD)/power/workload.power --idle $(OWN_BUILD)/power/idle.power \
	--partial $(OWN_BUILD)/power/partial.power --partial-max-pct $(PARTIAL_TARGET_PCT) \
	$(if $(PARTIAL_AIM_PCT),--partial-aim-pct $(PARTIAL_AIM_PCT))

# with REFERENCE_PARTIAL = 1 partial load is held to the reference's figure in mW as well
REFERENCE_PARTIAL ?= 0
.PHONY: power-targets
power-targets:
	test -n "$(POWER_REFERENCE)$(POWER_REFERENCE_MW)" || { echo "power-targets: no POWER_REFERENCE"; exit 1; }
	$(MAKE) --no-print-directory -j 3 $(foreach run,$(POWER_RUNS),$(OWN_BUILD)/power/$(run).power)
	$(power_targets) $(if $(POWER_REFERENCE_MW),--reference-full-mw $(word 1,$(POWER_REFERENCE_MW)) \
		--reference-idle-mw $(word 2,$(POWER_REFERENCE_MW)),--reference-full $(POWER_REFERENCE)/workload.power \
		--reference-idle $(POWER_REFERENCE)/idle.power) \
		$(if $(filter 1,$(REFERENCE_PARTIAL)),--reference-partial $(POWER_REFERENCE)/partial.power)
	$(call expect_failure,$(power_targets) --reference-full $(OWN_BUILD)/power/partial.power,\
		$(OWN_BUILD)/power_targets_test.log,FAIL: full)

# standard-cell power of the three runs by unit, clock branch and group, for the run record
$(OWN_BUILD)/power/%.instances: $(OWN_BUILD)/power/%.saif $(OWN_DEF) scripts/power_units.tcl
	env POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_SCOPE=tb_power/bench/dut POWER_ACTIVITY=$< \
		POWER_RESULT=$@ $(POWER_BY_INSTANCE) > $(@D)/$*_units.log 2>&1 || { tail -20 $(@D)/$*_units.log; exit 1; }

# the breakdown on a stage before routing (BREAKDOWN_STAGE, 4_cts by default), with the placement's wire
# estimate, into an own folder of that stage
BREAKDOWN_STAGE ?= 4_cts
.PHONY: stage-breakdown
stage-breakdown: $(BUILD)/$(BREAKDOWN_STAGE).odb flow/write_stage.tcl
	FLOW_STAGE=$(BREAKDOWN_STAGE) $(call layout_step,flow/write_stage.tcl,write_$(BREAKDOWN_STAGE))
	$(MAKE) --no-print-directory power-breakdown OWN_STAGE=$(BREAKDOWN_STAGE) OWN_SPEF= \
		OWN_BUILD=build/own/$(notdir $(BUILD))_$(BREAKDOWN_STAGE)

power-breakdown: $(OWN_BUILD)/cells.sv
	$(MAKE) --no-print-directory -j 3 $(foreach run,$(POWER_RUNS),$(OWN_BUILD)/power/$(run).instances)
	python3 scripts/power_units.py --netlist $(OWN_NETLIST) --models $(OWN_BUILD)/cells.sv $(MEMORY_MODELS) \
		--full $(OWN_BUILD)/power/workload.instances --partial $(OWN_BUILD)/power/partial.instances \
		--idle $(OWN_BUILD)/power/idle.instances --run $(notdir $(BUILD)) --output $(OWN_BUILD)/power/breakdown.rst

own-slvt:
	python3 scripts/slvt_share.py $(OWN_NETLIST)

# control registers and outputs known after reset, in four states
CONTROL_REGISTERS ?= tests/netlist/control_registers.txt

$(OWN_BUILD)/reset_probes.sv: $(OWN_BUILD)/cells.sv $(CONTROL_REGISTERS) scripts/reset_probes.py
	python3 scripts/reset_probes.py $(OWN_NETLIST) $(CONTROL_REGISTERS) \
		--models $(OWN_BUILD)/cells.sv $(MEMORY_MODELS) --output $@

$(OWN_BUILD)/reset.f: $(OWN_BUILD)/reset_probes.sv $(BENCH_SOURCES) tests/netlist/tb_reset_x.sv scripts/netlist_files.py
	$(call netlist_files,$(OWN_NETLIST),$@) --bench tb_sample_source.sv tb_ring_host.sv tb_tap_host.sv \
		--extra $(OWN_BUILD)/reset_probes.sv tests/netlist/tb_reset_x.sv

own-reset: $(OWN_BUILD)/reset.f
	$(call OWN_SIM,$<,tb_reset_x) > $(OWN_BUILD)/reset.log 2>&1 || { tail -20 $(OWN_BUILD)/reset.log; exit 1; }
	$(call bench_passed,$(OWN_BUILD)/reset.log)
	tail -n 2 $(OWN_BUILD)/reset.log | head -n 1

# the starting utilization in percent: 54% at RTL freeze, and the compact outline's own
UTILIZATION_TARGET ?= 54.0

own-floorplan:
	python3 scripts/utilization.py $(OWN_FIRST_DEF) --lef $(LAYOUT_LEF) --target-pct $(UTILIZATION_TARGET)
	python3 scripts/utilization.py $(OWN_DEF) --first $(OWN_FIRST_DEF) --lef $(LAYOUT_LEF) --target-pct $(UTILIZATION_TARGET)
	python3 scripts/bump_sources.py $(OWN_DEF) --sources $(SIGNOFF_CONFIG)

# the bump pads, their M8 and M9 rails and the abstract's supply pins as release 1.0's, and the check
# seen failing on altered copies
RAILS_REFERENCE ?= build/flow
bump-rails:
	python3 scripts/bump_rails.py $(OWN_DEF) --reference $(RAILS_REFERENCE)/6_final.def \
		--lef $(BUILD)/views/dassie_corr.lef --reference-lef views/dassie_corr.lef
	python3 scripts/test_bump_rails.py $(OWN_DEF) --lef $(BUILD)/views/dassie_corr.lef --scratch $(OWN_BUILD)/rails_test
	rm -rf $(OWN_BUILD)/rails_test

# every west and east pin on the edge, layer and height of release 1.0's, and the check seen failing on
# altered copies of release 1.0's layout
PINS_REFERENCE ?= build/flow
pin-heights:
	python3 scripts/pin_heights.py $(OWN_DEF) --reference $(PINS_REFERENCE)/6_final.def
	python3 scripts/test_pin_heights.py $(PINS_REFERENCE)/6_final.def --scratch $(OWN_BUILD)/pins_test
	rm -rf $(OWN_BUILD)/pins_test

# scan shift and capture through the TAP
$(OWN_BUILD)/scan/chains.txt: $(OWN_BUILD)/cells.sv scripts/scan_chains.py $(OWN_SPARES)
	python3 scripts/scan_chains.py $(OWN_NETLIST) --models $(OWN_BUILD)/cells.sv $(MEMORY_MODELS) \
		--output $(OWN_BUILD)/scan/chains $(if $(OWN_SPARES),--spares $(OWN_SPARES))

$(OWN_BUILD)/scan.f: $(OWN_BUILD)/cells.sv $(BENCH_SOURCES) tests/netlist/tb_scan.sv scripts/netlist_files.py
	$(call netlist_files,$(OWN_NETLIST),$@) --bench tb_tap_host.sv --extra tests/netlist/tb_scan.sv

scan-sim: $(OWN_BUILD)/scan.f $(OWN_BUILD)/scan/chains.txt
	$(call OWN_SIM,$<,tb_scan) +chains=$(OWN_BUILD)/scan/chains > $(OWN_BUILD)/scan.log 2>&1 || \
		{ tail -20 $(OWN_BUILD)/scan.log; exit 1; }
	$(call bench_passed,$(OWN_BUILD)/scan.log)
	tail -n 2 $(OWN_BUILD)/scan.log | head -n 1

# the bench's memory test and TAP runs on the netlist
NETLIST_RUNS = mbist tap

$(OWN_BUILD)/bench.f: $(OWN_BUILD)/cells.sv $(DESIGN) $(BENCH_SOURCES) scripts/netlist_files.py
	$(call netlist_files,$(OWN_NETLIST),$@)

netlist-sim: $(OWN_BUILD)/bench.f
	for run in $(NETLIST_RUNS); do \
	  $(call OWN_SIM,$<,tb_dassie_corr) +test=$$run > $(OWN_BUILD)/bench_$$run.log 2>&1 || \
	    { tail -20 $(OWN_BUILD)/bench_$$run.log; exit 1; }; \
	  $(call bench_passed,$(OWN_BUILD)/bench_$$run.log); \
	  tail -n 2 $(OWN_BUILD)/bench_$$run.log | head -n 1; \
	done

# each own check seen failing once: the scripts on bad inputs, the benches on broken netlists and a broken run
SELF_TEST = $(OWN_BUILD)/self_test
expect_failure = ! $(1) > $(2) 2>&1 && grep -m 1 "$(3)" $(2)

self-tests: $(OWN_BUILD)/cells.sv $(OWN_BUILD)/scan/chains.txt $(OWN_BUILD)/bench.f $(OWN_BUILD)/power.f
	python3 scripts/test_own_checks.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --first-def $(OWN_FIRST_DEF) \
		--utilization-target $(UTILIZATION_TARGET) \
		--models $(OWN_BUILD)/cells.sv $(MEMORY_MODELS) --lef $(LAYOUT_LEF) --liberty $(CELL_LIBERTY) --scratch $(SELF_TEST) \
		$(if $(OWN_SPARES),--spares $(OWN_SPARES))
	$(call netlist_files,$(SELF_TEST)/scan_enable_tied.v,$(SELF_TEST)/scan.f) --bench tb_tap_host.sv \
		--extra tests/netlist/tb_scan.sv
	$(call expect_failure,$(call OWN_SIM,$(SELF_TEST)/scan.f,tb_scan) +chains=$(OWN_BUILD)/scan/chains,\
		$(SELF_TEST)/scan.log,bits wrong after)
	python3 scripts/reset_probes.py $(SELF_TEST)/reset_open.v $(CONTROL_REGISTERS) \
		--models $(OWN_BUILD)/cells.sv $(MEMORY_MODELS) --output $(SELF_TEST)/reset_probes.sv
	$(call netlist_files,$(SELF_TEST)/reset_open.v,$(SELF_TEST)/reset.f) \
		--bench tb_sample_source.sv tb_ring_host.sv tb_tap_host.sv --extra $(SELF_TEST)/reset_probes.sv tests/netlist/tb_reset_x.sv
	$(call expect_failure,$(call OWN_SIM,$(SELF_TEST)/reset.f,tb_reset_x),$(SELF_TEST)/reset.log,unknown after reset)
	$(call expect_failure,$(call OWN_SIM,$(OWN_BUILD)/bench.f,tb_dassie_corr) +test=tap +break,\
		$(SELF_TEST)/bench_tap.log,BENCH FAIL)
	$(call expect_failure,$(call OWN_SIM,$(OWN_BUILD)/power.f,tb_power) +test=tap,\
		$(SELF_TEST)/power_window.log,no power window)
	@echo "self-tests: the four simulations failed as they should"

# the own benches as sign-off builds benches, without running them
OWN_BENCHES = power:tb_power reset:tb_reset_x scan:tb_scan bench:tb_dassie_corr

own-lint: $(OWN_BUILD)/power.f $(OWN_BUILD)/reset.f $(OWN_BUILD)/scan.f $(OWN_BUILD)/bench.f
	pids=""; \
	for entry in $(OWN_BENCHES); do \
	  list=$${entry%%:*}; top=$${entry##*:}; \
	  verilator --lint-only --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	    -f $(OWN_BUILD)/$$list.f --top-module $$top > $(OWN_BUILD)/lint_$$list.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(OWN_BENCHES); do \
	  list=$${entry%%:*}; ! grep -m 5 "%Error" $(OWN_BUILD)/lint_$$list.log || status=1; \
	done; \
	exit $$status

# revision 1: a copy of the release's sources in the build folder with the patches of eco/ applied,
# and the bench cases of the patched reference model; eco/design.json names the copy
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/* tb/*.sv tb/models/*.sv model/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 $(ECO_SRC)/tests/cases/gen_cases.py
	touch $@

# revision 2: revision 1's patched sources with the patches of rev2/ applied after those of eco/, and the
# bench cases of the model so patched; rev2/design.json names the copy
REV2_SRC = $(REV2_BUILD)/src
REV2_PATCHES = $(sort $(wildcard rev2/*.patch))

.PHONY: rev2-sources
rev2-sources: $(REV2_SRC)/applied

$(REV2_SRC)/applied: $(ECO_SRC)/applied $(REV2_PATCHES)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_BUILD)
	cp -r $(ECO_SRC) $(REV2_SRC)
	rm $(REV2_SRC)/applied
	for patch in $(REV2_PATCHES); do patch -s -d $(REV2_SRC) -p1 < $$patch || exit 1; done
	python3 $(REV2_SRC)/tests/cases/gen_cases.py
	touch $@

# revision 3: revision 2's patched sources with the patches of rev3/ applied after those of rev2/, and the
# bench cases of the model so patched; rev3/design.json names the copy
REV3_BUILD = build/rev3
REV3_SRC = $(REV3_BUILD)/src
REV3_PATCHES = $(sort $(wildcard rev3/*.patch))

.PHONY: rev3-sources
rev3-sources: $(REV3_SRC)/applied

$(REV3_SRC)/applied: $(REV2_SRC)/applied $(REV3_PATCHES)
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_BUILD)
	cp -r $(REV2_SRC) $(REV3_SRC)
	rm $(REV3_SRC)/applied
	for patch in $(REV3_PATCHES); do patch -s -d $(REV3_SRC) -p1 < $$patch || exit 1; done
	python3 $(REV3_SRC)/tests/model/test_registers.py
	python3 $(REV3_SRC)/tests/cases/gen_cases.py
	touch $@

# revision 4: revision 3's patched sources with the repair of rev4/ applied, and the bench cases of the
# model so patched; rev4/design.json names the copy, which grade 1062 takes in both outlines
REV4_SRC = build/rev4/src
REV4_PATCHES = $(sort $(wildcard rev4/*.patch))

.PHONY: rev4-sources
rev4-sources: $(REV4_SRC)/applied

$(REV4_SRC)/applied: $(REV3_SRC)/applied $(REV4_PATCHES)
	rm -rf $(REV4_SRC)
	mkdir -p $(dir $(REV4_SRC))
	cp -r $(REV3_SRC) $(REV4_SRC)
	rm $(REV4_SRC)/applied
	for patch in $(REV4_PATCHES); do patch -s -d $(REV4_SRC) -p1 < $$patch || exit 1; done
	python3 $(REV4_SRC)/tests/model/test_registers.py
	python3 $(REV4_SRC)/tests/cases/gen_cases.py
	touch $@

# revision 5: revision 1's patched sources with the same repair in rev5/, for speed grade 1200;
# rev5/design.json names the copy
REV5_SRC = build/rev5/src
REV5_PATCHES = $(sort $(wildcard rev5/*.patch))

.PHONY: rev5-sources
rev5-sources: $(REV5_SRC)/applied

$(REV5_SRC)/applied: $(ECO_SRC)/applied $(REV5_PATCHES)
	rm -rf $(REV5_SRC)
	mkdir -p $(dir $(REV5_SRC))
	cp -r $(ECO_SRC) $(REV5_SRC)
	rm $(REV5_SRC)/applied
	for patch in $(REV5_PATCHES); do patch -s -d $(REV5_SRC) -p1 < $$patch || exit 1; done
	python3 $(REV5_SRC)/tests/cases/gen_cases.py
	touch $@

# speed grade 1200: revision 5's RTL (revision 1 with the repair) synthesized at 833 ps and laid out by
# the release's flow, with the grade's constraints, in release 1.0's outline; the power runs take the
# grade's clock. Its placement
# repairs for the shorter period and adds about a point more than the release's (55.18% at grade1),
# so the floorplan check allows up to 56%; the starting 54% is held by own-floorplan at the floorplan.
SIGNOFF_GRADE_CONFIG = signoff/dassie_corr_1200.toml
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=rev5/design.json SDC_DIR=constraints/1200 \
	SIGNOFF_CONFIG=$(SIGNOFF_GRADE_CONFIG) POWER_LIMITS=signoff/dassie_corr_1200.limits.toml \
	OWN_PLUSARGS="+cases=$(REV5_SRC)/tests/cases +period_ns=0.833" PLACED_UTILIZATION="53 56"

ifeq ($(filter $(BUILD),$(GRADE_BUILD)),)
.PHONY: grade grade-place grade-ci-flow grade-views grade-own grade-views-commit grade-chain-tails grade-picture \
	grade-clock-report
grade: rev5-sources
	$(GRADE_MAKE) $(GRADE_BUILD)/6_final.gds

# placement and the worst slack of each unit
grade-place: rev5-sources
	$(GRADE_MAKE) unit-slack

# the grade's flow through placement with the checks that ci-flow makes on the release, but the early run
grade-ci-flow: rev5-sources
	$(GRADE_MAKE) synth floorplan place equivalence constraints check-floorplan

grade-views: grade
	$(GRADE_MAKE) views

# the grade's own checks add its rails against release 1.0's
grade-own: grade
	$(GRADE_MAKE) own-signoff OWN_SIGNOFF="$(OWN_SIGNOFF) bump-rails" RAILS_REFERENCE=$(BUILD)

grade-views-commit: grade-views
	mkdir -p views/1200
	cp $(GRADE_BUILD)/views/* views/1200/

grade-clock-report: grade
	$(GRADE_MAKE) clock-report

grade-chain-tails: grade
	python3 scripts/chain_tails.py $(GRADE_BUILD)/scan_chains.txt $(SIGNOFF_GRADE_CONFIG)

grade-picture: grade
	$(MAKE) --no-print-directory unit-picture PICTURE_DEF=$(GRADE_BUILD)/6_final.def PICTURE=runs/grade1200.png
endif

# revision 4, grade 1062: the patched RTL of rev4/ synthesized at 941 ps and laid out anew by the
# release's flow in release 1.0's outline, pins and bump rails, with the spare groups placed after
# placement; its power targets are revision 3's, at most revision 2's figures of the same check
# (release 1.5), given in mW. Placement spreads to a density of 0.70, as the compact layout's finding
# on the gated groups' trees suggests: at the release's 0.62 the tree and wires drew 0.72 mW more than
# revision 3's at full load (rev4a), with the registers' toggles within 0.2% of revision 3's.
# The trees aim at 45 ps at the registers' clock pins at SS in place of the libraries' 32.6 ps, well
# inside sign-off's 60 ps at TT, because at 32.6 ps the tree's buffer count swung by 90 and its power
# by 0.4 mW between layouts of the same RTL (rev4b, rev4c). SLVT cells with 40 ps of setup slack go
# back to LVT at global route (FLOW_VT_RECOVERY), for the leakage at every load.
SIGNOFF_REV4_CONFIG = signoff/dassie_corr_rev3.toml
REV4_BUILD = build/rev4
REV2_FULL_MW = 31.4729
REV2_IDLE_MW = 1.9299
REV4_MAKE = FLOW_PLACE_DENSITY=0.70 FLOW_CLOCK_SLEW=45 FLOW_VT_RECOVERY=40 FLOW_SPARES=$(REV4_BUILD)/spare_cells.txt $(MAKE) --no-print-directory BUILD=$(REV4_BUILD) \
	DESIGN=rev4/design.json PLACED_SPARES=1 \
	SIGNOFF_CONFIG=$(SIGNOFF_REV4_CONFIG) POWER_LIMITS=signoff/dassie_corr_rev3.limits.toml \
	OWN_PLUSARGS=+cases=$(REV4_SRC)/tests/cases OWN_SPARES=$(REV4_BUILD)/spare_cells.txt \
	CONTROL_REGISTERS=tests/netlist/control_registers_rev3.txt PLACED_UTILIZATION="53 56" \
	POWER_REFERENCE_MW="$(REV2_FULL_MW) $(REV2_IDLE_MW)" PARTIAL_TARGET_PCT=45.0 PARTIAL_AIM_PCT=44.0

ifeq ($(filter $(BUILD),$(REV4_BUILD) $(GRADE_BUILD)),)
.PHONY: rev4 rev4-place rev4-ci-flow rev4-views rev4-own rev4-views-commit rev4-chain-tails rev4-picture \
	rev4-breakdown rev4-clock-report
rev4: rev4-sources
	$(REV4_MAKE) $(REV4_BUILD)/6_final.gds

# placement with the spares, and the worst slack of each unit
rev4-place: rev4-sources
	$(REV4_MAKE) $(REV4_BUILD)/3_spares.odb unit-slack

rev4-ci-flow: rev4-sources
	$(REV4_MAKE) synth floorplan place place-spares equivalence constraints check-floorplan

rev4-views: rev4
	$(REV4_MAKE) views

rev4-own: rev4
	$(REV4_MAKE) own-signoff OWN_SIGNOFF="$(OWN_SIGNOFF) bump-rails power-targets" RAILS_REFERENCE=$(BUILD)

rev4-breakdown: rev4
	$(REV4_MAKE) power-breakdown

rev4-views-commit: rev4-views
	mkdir -p views/rev4
	cp $(REV4_BUILD)/views/* views/rev4/

# insertion delay and the port registers' skew, with the layout's own settings
rev4-clock-report: rev4
	$(REV4_MAKE) clock-report

rev4-chain-tails: rev4
	python3 scripts/chain_tails.py $(REV4_BUILD)/scan_chains.txt $(SIGNOFF_REV4_CONFIG)

rev4-picture: rev4
	python3 scripts/unit_picture.py $(REV4_BUILD)/6_final.def runs/rev4.png --lef $(GDS_LEFS) \
		--spares $(REV4_BUILD)/spare_cells.txt
endif

# the compact derivative: revision 4 laid out anew in an outline 168.048 um wide for a 200 um slice
# pitch, with release 1.0's west and east pin heights and a floorplan of its own (FLOW_OUTLINE). Its
# clock trees and leakage recovery take the settings of revision 4's layout, whose power at every load
# is its bound.
COMPACT_BUILD = build/compact
SIGNOFF_COMPACT_CONFIG = signoff/dassie_corr_compact.toml
REV4_POWER = build/own/rev4/power
COMPACT_MAKE = FLOW_OUTLINE=compact FLOW_PLACE_DENSITY=0.74 FLOW_CLOCK_SLEW=45 FLOW_VT_RECOVERY=40 FLOW_SLEW_MARGIN=10 FLOW_SPARES=$(COMPACT_BUILD)/spare_cells.txt \
	FLOW_SPARE_PATTERN=full FLOW_SPARE_PITCH=29 FLOW_SPARE_SERVED=1 $(MAKE) --no-print-directory \
	BUILD=$(COMPACT_BUILD) DESIGN=rev4/design.json PLACED_SPARES=1 SPARE_GROUP_LIMIT=25 \
	SIGNOFF_CONFIG=$(SIGNOFF_COMPACT_CONFIG) POWER_LIMITS=signoff/dassie_corr_compact.limits.toml \
	OWN_PLUSARGS=+cases=$(REV4_SRC)/tests/cases OWN_SPARES=$(COMPACT_BUILD)/spare_cells.txt \
	CONTROL_REGISTERS=tests/netlist/control_registers_rev3.txt PLACED_UTILIZATION="69 73" \
	FLOOR_SCRIPTS="$(FLOOR_SCRIPTS) flow/compact_pins.tcl flow/compact_edge_pins.txt" \
	FLOORPLAN_OPTIONS="--outline 168.048 179.280 --own-channel u_corner_turn.u_store2.u_macro" \
	FLOORPLAN_TURNED=u_corner_turn.u_store3.u_macro \
	POWER_REFERENCE=$(REV4_POWER) REFERENCE_PARTIAL=1 PARTIAL_TARGET_PCT=50.0 UTILIZATION_TARGET=69.2

ifeq ($(filter $(BUILD),$(COMPACT_BUILD) $(REV4_BUILD) $(GRADE_BUILD)),)
.PHONY: compact compact-place compact-ci-flow compact-views compact-views-commit compact-picture compact-own \
	compact-breakdown compact-chain-tails compact-clock-report
compact: rev4-sources
	$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.gds

# placement with the spares, the worst slack of each unit and the drop with cell power
compact-place: rev4-sources
	$(COMPACT_MAKE) $(COMPACT_BUILD)/3_spares.odb unit-slack ir

compact-ci-flow: rev4-sources
	$(COMPACT_MAKE) synth floorplan place place-spares equivalence constraints check-floorplan

compact-views: compact
	$(COMPACT_MAKE) views

# revision 4's power results in release 1.0's outline are the reference of the compact layout's targets
# in mW at every load
compact-own: compact rev4
	$(REV4_MAKE) $(REV4_POWER)/workload.power $(REV4_POWER)/idle.power $(REV4_POWER)/partial.power
	$(COMPACT_MAKE) own-signoff OWN_SIGNOFF="$(OWN_SIGNOFF) power-targets pin-heights" PINS_REFERENCE=$(BUILD)

compact-breakdown: compact
	$(COMPACT_MAKE) power-breakdown

compact-clock-report: compact
	$(COMPACT_MAKE) clock-report

compact-chain-tails: compact
	python3 scripts/chain_tails.py $(COMPACT_BUILD)/scan_chains.txt $(SIGNOFF_COMPACT_CONFIG)

compact-views-commit: compact-views
	mkdir -p views/compact
	cp $(COMPACT_BUILD)/views/* views/compact/

compact-picture: compact
	python3 scripts/unit_picture.py $(COMPACT_BUILD)/6_final.def runs/compact.png --lef $(GDS_LEFS) \
		--spares $(COMPACT_BUILD)/spare_cells.txt
endif

# checksums of the four layouts' final DEF and netlist, as a release's record; it builds nothing and
# fails if a file is missing. The GDS carries the time it was written, so its sum changes with each build.
LAYOUT_SUMS ?= build/layout_sums.txt
.PHONY: layout-sums
layout-sums:
	{ echo "# generated by make layout-sums: sha256 of each layout's final DEF and netlist"; \
	  for b in $(BUILD) $(REV4_BUILD) $(COMPACT_BUILD) $(GRADE_BUILD); do \
	    for f in 6_final.def 6_final.v; do \
	      test -s $$b/$$f || { echo "layout-sums: $$b/$$f missing" >&2; exit 1; }; \
	      sha256sum $$b/$$f || exit 1; \
	    done; \
	  done; } > $(LAYOUT_SUMS).tmp && mv $(LAYOUT_SUMS).tmp $(LAYOUT_SUMS)
	cat $(LAYOUT_SUMS)
