# the team's tools, by step, so that the Makefile names none of them

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# the ORFS platform, read in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis: tools/synth.tcl, reading a file list, the constraints and the slow corner; DESIGN_DIR lets a
# grade's constraints source the shared files
SYNTHESIZE = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(CURDIR)/constraints SYNTH_TOP=$(TOP) SYNTH_FILES=$(BUILD)/files.txt SYNTH_INCLUDES=$(BUILD)/includes.txt \
	SYNTH_SDC=$(MAIN_SDC) SYNTH_OUT=$(BUILD)/1_synth.v SYNTH_REPORTS=$(BUILD)/synth_reports \
	SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# layout: the Tcl of flow/, run as a script
LAYOUT = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_NETLIST=$(BUILD)/1_synth.v $(LAYPNR) -exit

# the drop analysis reads the typical corner
LAYOUT_TYPICAL = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_CORNER=TT $(LAYPNR) -exit

# equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/equivalence.sh

# the layout tool prints a warning for each SDC object it can't find
CONSTRAINT_WARNINGS = grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)"

# the same synthesis with the units' borders kept, for the cell count by unit only
SYNTH_UNITS = in_stage clock_ctrl reset_sync pfb fft32 rotator corner_turn crossbar cmac dump_packer \
	ring_node tap_ctrl mbist sram_256x64 sram_256x128 sram_64x256
SYNTHESIZE_BY_UNIT = env SYNTH_UNITS="$(SYNTH_UNITS)" $(SYNTHESIZE)

# the ECO stage: the release's final layout in BUILD, the revision's layout out in ECO_BUILD
ECO_LAYOUT = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(ECO_BUILD) FLOW_RELEASE=$(BUILD) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(LAYPNR) -exit

# a layout script in a folder of its own, with the stage's FLOW_ variables set ahead of the call:
# $(call LAYOUT_INTO,FOLDER) SCRIPT
LAYOUT_INTO = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(1) FLOW_THREADS=$(LAYOUT_THREADS) $(LAYPNR) -exit

# a metal-only change synthesized onto the spare cells' types alone, every other cell of the libraries
# barred: $(call SYNTHESIZE_ONTO_SPARES,SOURCE,TOP,NETLIST,TYPE_LIST), the list one master a line
SPARE_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
SYNTHESIZE_ONTO_SPARES = types=`paste -sd'|' $(4)`; \
	barred=`zcat -f $(SPARE_LIBERTY) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | \
	  grep -v -x -E "$$types" | sed 's/^/--dont-use /'`; \
	$(GATESYN) --top $(2) $(addprefix --lib ,$(SPARE_LIBERTY)) $$barred --same-polarity -o $(3) $(1) > $(3).log 2>&1 || \
	  { tail -20 $(3).log; false; }
