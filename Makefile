# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout and sign-off of arlberg_icu
# ----------------------------------------------------------------------------

TOP        = arlberg_icu
BUILD     ?= build
THREADS   ?= 8
CPUS      ?= 0-7
PIN        = taskset -c $(CPUS)

include tools/tools.mk

RTL       ?= rtl/icu_pkg.sv $(filter-out rtl/icu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC   = constraints/func.sdc
SDC_SHIFT  = constraints/shift.sdc
PLATFORM   = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR  = $(BUILD)/synth
NETLIST    = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR   = $(BUILD)/flow
RESULTS    = $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_DEF = $(FLOW_DIR)/placed.def
VIEWS      = $(BUILD)/views

CHECK_RECORD = $(FLOW_DIR)/ci_record.json

MACROS     = fakeram_256x128 fakeram_256x64 fakeram7_256x32
VT         = R L SL
CELL_LEFS  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
SLOW_LIBS  = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)))
FAST_LIBS  = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
MACRO_LIBS = $(foreach m,$(MACROS),$(PLATFORM)/lib/NLDM/$(m).lib)

ORFS       = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             ICU_BUILD=$(abspath $(BUILD)) THREADS=$(THREADS) \
             -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: synth floorplan place place-report cts cts-report route final views ci-flow early picture clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(PIN) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1
	mv $@.new $@

# A new netlist or constraint file restarts the layout at its first stage.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(SDC_FUNC)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(FLOW_DIR)/die.mk: $(NETLIST) flow/die_size.tcl
	mkdir -p $(FLOW_DIR)
	DIE_LEFS="$(CELL_LEFS)" DIE_NETLIST=$(NETLIST) DIE_TOP=$(TOP) DIE_OUT=$@ \
	$(LAYOUT) flow/die_size.tcl > $(FLOW_DIR)/die.log 2>&1

LAYOUT_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/die.mk

floorplan: $(LAYOUT_INPUTS)
	$(ORFS) floorplan

place: $(LAYOUT_INPUTS)
	$(ORFS) place

cts: $(LAYOUT_INPUTS)
	$(ORFS) cts

route: $(LAYOUT_INPUTS)
	$(ORFS) route

final: $(LAYOUT_INPUTS)
	$(ORFS) finish

# Each corner's Liberty view comes from a session of its own: with both
# corners loaded, the fast view takes the slow clock-to-output.
views: final
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/6_final.gds  $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v    $(VIEWS)/$(TOP).v
	cp $(RESULTS)/6_final.sdc  $(VIEWS)/$(TOP).sdc
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	cp $(RESULTS)/$(TOP).lef $(RESULTS)/$(TOP)_slow.lib $(RESULTS)/$(TOP)_fast.lib $(VIEWS)/

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(PLACED_DEF): $(RESULTS)/3_place.odb
	DEF_ODB=$< DEF_OUT=$@ $(LAYOUT) flow/write_def.tcl > $(FLOW_DIR)/placed_def.log 2>&1

ci-flow: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(SDC_FUNC) \
	CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	$(PLACE_CHECK) > $(FLOW_DIR)/ci_check.log 2>&1 || (tail -20 $(FLOW_DIR)/ci_check.log; exit 1)

REPORT_LIBS = REPORT_SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" REPORT_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)"

place-report: place
	REPORT_DIR=$(FLOW_DIR)/place_report REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=$(SDC_FUNC) \
	$(REPORT_LIBS) $(PIN) $(LAYOUT) flow/report_layout.tcl > $(FLOW_DIR)/place_report.log 2>&1

cts-report: cts
	REPORT_DIR=$(FLOW_DIR)/cts_report REPORT_ODB=$(RESULTS)/4_cts.odb REPORT_SDC=$(SDC_FUNC) \
	REPORT_AFTER_TREE=1 $(REPORT_LIBS) $(PIN) $(LAYOUT) flow/report_layout.tcl > $(FLOW_DIR)/cts_report.log 2>&1

early: place $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# The picture is drawn large, so that the cells show, and then scaled down.
picture: $(PLACED_DEF)
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_OUT=$(FLOW_DIR)/placement.png \
	$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/placement.png -resize 800x -colors 32 runs/placement.png
