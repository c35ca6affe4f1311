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

FLOW_DIR   = $(BUILD)/flow
VIEWS      = $(BUILD)/views

CHECK_RECORD = $(FLOW_DIR)/ci_record.json

MACROS     = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x256
VT         = R L SL
CELL_LEFS  = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
SLOW_LIBS  = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)))
FAST_LIBS  = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
MACRO_LIBS = $(foreach m,$(MACROS),$(PLATFORM)/lib/NLDM/$(m).lib)

# The flow's own rules also follow the dates of three hooks, whose content
# the stamps below cover, so that a checkout does not restart their stages.
ORFS_OLD   = $(foreach hook,floorplan pdn global_route,-o $(CURDIR)/flow/$(hook).tcl)

.PHONY: FORCE views ci-flow early clean-flow

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A step is redone when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of one step's inputs and is written only
# when they differ, so a checkout or a touch restarts nothing. The layout
# stages take their stamps in flow/config.mk.
STAMPS            = $(FLOW_DIR)/stamps
STAMP_synth       = $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
STAMP_constraints = $(SDC_FUNC)
STAMP_floorplan   = flow/config.mk flow/parasitics.tcl tools/wire_estimates.tcl flow/floorplan.tcl flow/scan.tcl
STAMP_pdn         = flow/pdn.tcl flow/pdn_pads.tcl
STAMP_place       = flow/scan.tcl
STAMP_cts         = flow/cts.tcl flow/post_cts.tcl $(SDC_FUNC)
STAMP_route       = flow/global_route.tcl
STAMP_eco         = flow/eco.tcl tools/routed_repair.tcl
STAMP_final       = flow/final_rc.tcl
LAYOUT_STAMPS     = $(foreach step,floorplan pdn place cts route eco final,$(STAMPS)/$(step).sha256)

define replace_if_changed
	if cmp -s $(1) $(2); then rm $(1); else mv $(1) $(2); fi
endef

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@$(call replace_if_changed,$@.new,$@)

FORCE:

# A result that comes out unchanged keeps its content and takes a new date,
# so that it is not made again on the next call.
define replace_or_touch
	if cmp -s $(1) $(2); then rm $(1); touch $(2); else mv $(1) $(2); fi
endef

# An ECO on a routed database: the start layout's final database is copied
# in as 5_NAME_start, the ECO's script writes 6_1_fill.odb of the variant,
# and the flow's report and GDS steps finish it. Arguments: results folder,
# start results folder, script, NAME, log stem, build folder, flow command.
define routed_eco
	mkdir -p $(1) $(6)
	rm -f $(1)/6_*
	cp $(2)/6_final.odb $(1)/5_$(4)_start.odb
	cp $(2)/6_final.sdc $(1)/5_$(4)_start.sdc
	$(7) run RUN_SCRIPT=$(abspath $(3)) \
	  RUN_LOG_NAME_STEM=$(5) > $(6)/layout.log 2>&1 || { tail -20 $(6)/layout.log; exit 1; }
	test -f $(1)/6_1_fill.odb
	cp $(2)/6_final.sdc $(1)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(1)/6_final.sdc
endef

define finish_eco
	$(2) do-6_report do-gds > $(1)/finish.log 2>&1 || { tail -20 $(1)/finish.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# RTL: rtl/ and the patches of the releases
# ----------------------------------------------------------------------------

# The delivered RTL is rtl/ with three patches, each applied to a copy of
# the one before: the SRAM clock gates (release 1.1), the DEPTH_BIAS reset
# value with its testbench, cases and bench runs (release 1.2.1), and the
# wide record store (release 1.6). A fourth adds the scan-entry test to the
# testbench copy. The routed-database ECO scripts of
# releases 1.1, 1.2 and 1.2.1 in eco/ are not part of this build.
ECO_PATCH     = eco/macro_clock_gates.patch
ECO_BUILD     = $(BUILD)/eco
ECO_RTL_DIR   = $(ECO_BUILD)/rtl
ECO_RTL       = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

STAMP_eco_rtl = $(RTL) $(ECO_PATCH) design.json

.PHONY: eco-rtl metal-rtl

eco-rtl: $(ECO_RTL_DIR)/stamp

# The patched copy's design description names it in place of rtl/.
$(ECO_RTL_DIR)/stamp: $(STAMPS)/eco_rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)/
	patch -p1 -s -d $(ECO_BUILD) < $(ECO_PATCH)
	sed 's|"rtl/|"$(ECO_RTL_DIR)/|' design.json > $(ECO_BUILD)/design.json
	touch $@

# The DEPTH_BIAS patch applies to a copy of the gated RTL and of the
# testbench, its cases and the design description, whose bench runs read
# the copied cases. The scan-entry test follows it on the testbench copy.
METAL_PATCH   = eco/depth_bias_reset.patch
METAL_BUILD   = $(BUILD)/metal
METAL_RTL     = $(patsubst rtl/%,$(METAL_BUILD)/rtl/%,$(RTL))

SCAN_ENTRY_PATCH   = eco/scan_entry.patch
STAMP_metal_rtl    = $(RTL) $(ECO_PATCH) $(METAL_PATCH) $(SCAN_ENTRY_PATCH) design.json $(wildcard tb/*.sv) \
                     tests/make_cases.py $(sort $(wildcard tests/cases/*))

metal-rtl: $(METAL_BUILD)/stamp

$(METAL_BUILD)/stamp: $(STAMPS)/metal_rtl.sha256 $(ECO_RTL_DIR)/stamp
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(METAL_BUILD)/tests
	mkdir -p $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(METAL_BUILD)/tests
	cp $(ECO_RTL) $(METAL_BUILD)/rtl/
	cp tb/*.sv $(METAL_BUILD)/tb/
	cp -r tests/cases tests/make_cases.py $(METAL_BUILD)/tests/
	cp design.json $(METAL_BUILD)/design.json
	patch -p1 -s -d $(METAL_BUILD) < $(METAL_PATCH)
	patch -p1 -s -d $(METAL_BUILD) < $(SCAN_ENTRY_PATCH)
	sed -i -e 's|"rtl/|"$(METAL_BUILD)/rtl/|' -e 's|"tb/|"$(METAL_BUILD)/tb/|' \
	  -e 's|"tests/cases"|"$(METAL_BUILD)/tests/cases"|' \
	  -e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(METAL_BUILD)/tests/cases"|' $(METAL_BUILD)/design.json
	touch $@

# The wide record store's patch changes the record buffer and its memory
# wrappers in a copy. Its design description adds the patched copy's files,
# the wide macro's wrapper and the wide macro; the bench, its cases and its
# runs are the DEPTH_BIAS patch's.
WIDE_PATCH   = eco/wide_record.patch
WIDE_BUILD   = $(BUILD)/wide_record_rtl
WIDE_RTL     = $(patsubst $(METAL_BUILD)/rtl/%,$(WIDE_BUILD)/rtl/%,$(METAL_RTL)) $(WIDE_BUILD)/rtl/icu_ram_record_wide.sv

STAMP_wide_rtl = $(WIDE_PATCH)

.PHONY: wide-rtl
wide-rtl: $(WIDE_BUILD)/stamp

$(WIDE_BUILD)/stamp: $(STAMPS)/wide_rtl.sha256 $(METAL_BUILD)/stamp
	rm -rf $(WIDE_BUILD)
	mkdir -p $(WIDE_BUILD)/rtl
	cp $(METAL_RTL) $(WIDE_BUILD)/rtl/
	patch -p1 -s -d $(WIDE_BUILD) < $(WIDE_PATCH)
	sed -e 's|"$(METAL_BUILD)/rtl/|"$(WIDE_BUILD)/rtl/|' \
	  -e 's|^\( *\)"$(WIDE_BUILD)/rtl/icu_ram_record.sv",|&\n\1"$(WIDE_BUILD)/rtl/icu_ram_record_wide.sv",|' \
	  -e 's|^\( *\)"fakeram_256x128",|&\n\1"fakeram7_256x256",|' $(METAL_BUILD)/design.json > $(WIDE_BUILD)/design.json
	grep -q '"$(WIDE_BUILD)/rtl/icu_ram_record_wide.sv"' $(WIDE_BUILD)/design.json
	grep -q '"fakeram7_256x256"' $(WIDE_BUILD)/design.json
	! grep -q '$(METAL_BUILD)/rtl/' $(WIDE_BUILD)/design.json
	touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The delivered RTL is laid out from synthesis as the part wide_record, in
# release 1.5's outline with the flow settings that the 1.2 GHz grade, the
# low-power part, the compact part and the wide record store built up in
# turn (flow/wide_record.mk and the files it includes). Synthesis and the
# flow's own repairs take RVT and LVT cells only; SLVT is bought on late
# paths by a stage of its own.
PARTS          = wide_record
PART           = wide_record
GRADE          = 1125mhz
PART_NAME      = $(PART)
PART_PERIOD    = 0.889
LOWPOWER_FLOORPLAN = flow/lowpower.mk flow/lowpower_parasitics.tcl
LOWPOWER_CTS       = flow/lowpower_cts.tcl flow/lowpower_post_cts.tcl flow/lowpower_macro_gates.tcl
PART_FLOORPLAN = $(LOWPOWER_FLOORPLAN) flow/compact.mk flow/wide_record.mk
PART_CTS       = $(LOWPOWER_CTS)
PART_ECO       = flow/lowpower_eco.tcl
GRADE_VARIANT ?= $(PART_NAME)_base
PART_BUILD     = $(WIDE_BUILD)
PART_RTL       = $(WIDE_RTL)
PART_FINAL    ?= $(PART_NAME)
GRADE_SLVT    ?= purchase
GRADE_BUILD    = $(BUILD)/$(GRADE_VARIANT)
GRADE_NETLIST  = $(GRADE_BUILD)/synth/$(TOP).v
GRADE_BASE     = $(FLOW_DIR)/results/asap7/$(TOP)/$(GRADE_VARIANT)
GRADE_STAMPS   = $(STAMPS)/$(GRADE_VARIANT)
GRADE_LIBS     = $(if $(filter stock,$(GRADE_SLVT)),$(SLOW_LIBS),$(filter-out %_SLVT_SS_nldm_211120.lib.gz %_SLVT_SS_nldm_220122.lib.gz %_SLVT_SS_nldm_220123.lib,$(SLOW_LIBS)))
GRADE_ORFS     = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(PART_NAME).mk FLOW_VARIANT=$(GRADE_VARIANT) \
                 ICU_BUILD=$(abspath $(BUILD)) THREADS=$(THREADS) GRADE_SLVT=$(GRADE_SLVT) $(ORFS_OLD) \
                 -o $(abspath $(GRADE_BASE))/1_2_yosys.v -o $(abspath $(GRADE_BASE))/1_2_yosys.sdc

STAMP_grade_synth     = $(STAMP_synth)
STAMP_grade_floorplan = $(STAMP_floorplan) flow/grade_1200mhz.mk $(PART_FLOORPLAN)
STAMP_grade_pdn       = $(STAMP_pdn)
STAMP_grade_place     = $(STAMP_place) flow/grade_macro_gates.tcl
STAMP_grade_cts       = $(STAMP_cts) $(PART_CTS) flow/grade_slvt.tcl
STAMP_grade_route     = $(STAMP_route)
STAMP_grade_eco       = $(STAMP_eco) flow/grade_eco.tcl $(PART_ECO)
STAMP_grade_final     = $(STAMP_final)
GRADE_LAYOUT_STAMPS   = $(foreach step,floorplan pdn place cts route eco final,$(GRADE_STAMPS)/$(step).sha256)

$(GRADE_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_grade_$*) > $@.new
	@$(call replace_if_changed,$@.new,$@)

.PHONY: grade grade-synth grade-place grade-cts grade-grt grade-route grade-final

grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(PART_BUILD)/stamp $(GRADE_STAMPS)/synth.sha256
	mkdir -p $(@D)
	ICU_GRADE=$(GRADE) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(PART_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(GRADE_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(PIN) $(SYNTHESIS) > $(@D)/synth.log 2>&1
	$(call replace_or_touch,$@.new,$@)

$(GRADE_BASE)/1_2_yosys.v: $(GRADE_NETLIST)
	mkdir -p $(GRADE_BASE)
	cmp -s $< $@ || { cp $< $@; rm -f $(GRADE_BASE)/1_synth.odb; }

$(GRADE_BASE)/1_2_yosys.sdc: $(STAMPS)/constraints.sha256
	mkdir -p $(GRADE_BASE)
	cmp -s $(SDC_FUNC) $@ || { cp $(SDC_FUNC) $@; rm -f $(GRADE_BASE)/1_synth.odb; }

GRADE_INPUTS = $(GRADE_BASE)/1_2_yosys.v $(GRADE_BASE)/1_2_yosys.sdc $(GRADE_LAYOUT_STAMPS)

grade-place: $(GRADE_INPUTS)
	$(GRADE_ORFS) place

grade-cts: $(GRADE_INPUTS)
	$(GRADE_ORFS) cts

grade-route: $(GRADE_INPUTS)
	$(GRADE_ORFS) route

# Global route only, where a floorplan is judged before detailed routing
grade-grt: $(GRADE_INPUTS)
	$(GRADE_ORFS) grt

grade-final: $(GRADE_INPUTS)
	$(GRADE_ORFS) finish

# The spare groups go into the routed layout by release 1.2's own scripts,
# as the last stage.
SPARES_SCRIPT        = eco/spare_cells.tcl
GRADE_RESULTS        = $(FLOW_DIR)/results/asap7/$(TOP)/$(PART_FINAL)
GRADE_SPARES_BUILD   = $(BUILD)/$(PART_FINAL)
GRADE_SPARES_GROUPS  = $(GRADE_SPARES_BUILD)/groups.tcl
GRADE_SPARES_ORFS    = SPARE_GROUPS=$(abspath $(GRADE_SPARES_GROUPS)) \
                       $(subst FLOW_VARIANT=$(GRADE_VARIANT),FLOW_VARIANT=$(PART_FINAL),$(GRADE_ORFS))

PART_STAMP_PREFIX = $(PART_FINAL)
STAMP_$(PART_STAMP_PREFIX)_spares_groups = scripts/spare_groups.py $(GRADE_BASE)/6_final.def
STAMP_$(PART_STAMP_PREFIX)_spares_layout = $(SPARES_SCRIPT) $(GRADE_BASE)/6_final.odb

$(GRADE_SPARES_GROUPS): $(STAMPS)/$(PART_STAMP_PREFIX)_spares_groups.sha256
	mkdir -p $(@D)
	$(PIN) python3 scripts/spare_groups.py --def $(GRADE_BASE)/6_final.def --lefs $(CELL_LEFS) \
	  --reach-um 18 --dense-reach-um 14 --out $@.new > $(GRADE_SPARES_BUILD)/groups.log
	$(call replace_or_touch,$@.new,$@)

$(GRADE_RESULTS)/6_1_fill.odb: $(STAMPS)/$(PART_STAMP_PREFIX)_spares_layout.sha256 $(GRADE_SPARES_GROUPS)
	$(call routed_eco,$(GRADE_RESULTS),$(GRADE_BASE),$(SPARES_SCRIPT),spares,5_spares,$(GRADE_SPARES_BUILD),$(GRADE_SPARES_ORFS))

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_1_fill.odb
	$(call finish_eco,$(GRADE_SPARES_BUILD),$(GRADE_SPARES_ORFS))

# The part's design description, with its core period, its bench runs at
# that period, and its flow settings
GRADE_DESIGN = $(GRADE_SPARES_BUILD)/design.json

$(GRADE_DESIGN): $(PART_BUILD)/stamp
	mkdir -p $(@D)
	sed -e 's|"period_ns": 0.889|"period_ns": $(PART_PERIOD)|' -e 's|"target_ns": 0.889|"target_ns": $(PART_PERIOD)|' \
	  -e 's|"+test=|"+period_ns=$(PART_PERIOD) +test=|' -e 's|"flow/config.mk"|"flow/$(PART_NAME).mk"|' \
	  $(PART_BUILD)/design.json > $@.new
	grep -q '"period_ns": $(PART_PERIOD)' $@.new && grep -q '"target_ns": $(PART_PERIOD)' $@.new && \
	  grep -q '+period_ns=$(PART_PERIOD)' $@.new
	mv $@.new $@

grade: grade-final $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $(GRADE_RESULTS)/6_final.gds

.PHONY: $(PARTS)
PART_STEPS = synth place cts grt route final views picture density-picture
$(PARTS) $(foreach part,$(PARTS),$(addprefix $(part)-,$(PART_STEPS))):
	@$(MAKE) --no-print-directory grade$(patsubst $(firstword $(subst -, ,$@))%,%,$@) PART=$(firstword $(subst -, ,$@))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the final database of the layout, or of any other
# results folder that VIEWS_RESULTS names.
VIEWS_RESULTS ?= $(GRADE_RESULTS)
VIEWS_LOGS     = $(VIEWS)/logs
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_RUN      = VIEWS_TOP=$(TOP) VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
                 VIEWS_RULES=$(PLATFORM)/rcx_patterns.rules

# Every model is written in a session of its own. With both corners loaded,
# the fast model took the slow clock-to-output.
define views_model
	$(VIEWS_RUN) VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(3) VIEWS_EXTRACT=$(4) VIEWS_ABSTRACT=$(5) \
	VIEWS_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)" \
	$(PIN) $(LAYOUT) flow/views.tcl > $(VIEWS_LOGS)/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(2)_$(1).log; exit 1; }
endef

# make views writes the layout's views into $(BUILD)/views_wide_record.
.PHONY: release-views
views: wide_record-views

release-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_LOGS)
	$(call views_model,slow,func,$(SDC_FUNC),1,1)
	$(call views_model,slow,shift,$(SDC_SHIFT),0,0)
	$(call views_model,fast,func,$(SDC_FUNC),1,0)
	$(call views_model,fast,shift,$(SDC_SHIFT),0,0)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(VIEWS_RESULTS)/6_final.v   $(VIEWS)/$(TOP).v
	cp $(SDC_FUNC) $(VIEWS)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) $(VIEWS)/$(TOP)_shift.sdc
	$(PIN) $(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) --lefs $(CELL_LEFS) \
	  --slow-libs $(SLOW_LIBS) $(MACRO_LIBS) --fast-libs $(FAST_LIBS) $(MACRO_LIBS) \
	  --timer "openroad -exit -no_init" --jobs $(THREADS) --out $(VIEWS_LOGS)/check
	$(MAKE) --no-print-directory pin-timing

# The integration notes' pin-timing tables, from the models of each mode

define pin_timing
	python3 scripts/pin_timing.py --slow $(VIEWS)/$(TOP)_$(1)_slow.lib --fast $(VIEWS)/$(TOP)_$(1)_fast.lib \
	  --sdc $(2) --mode $(1) > $(VIEWS)/pin_timing_$(1).rst || { cat $(VIEWS)/pin_timing_$(1).rst; exit 1; }
	@tail -1 $(VIEWS)/pin_timing_$(1).rst
endef

GRADE_VIEWS = $(BUILD)/views_$(PART_NAME)

.PHONY: grade-views
grade-views: grade
	$(MAKE) --no-print-directory release-views VIEWS_RESULTS=$(GRADE_RESULTS) VIEWS=$(GRADE_VIEWS)

.PHONY: pin-timing
pin-timing:
	$(call pin_timing,func,$(VIEWS)/$(TOP)_func.sdc)
	$(call pin_timing,shift,$(VIEWS)/$(TOP)_shift.sdc)

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The layout and its placement density
PART_PICTURE = layout_$(PART_NAME)

.PHONY: grade-picture
grade-picture: grade
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(GRADE_RESULTS)/6_final.def PICTURE_OUT=$(FLOW_DIR)/$(PART_PICTURE).png \
	$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/$(PART_PICTURE)_picture.log 2>&1
	convert $(FLOW_DIR)/$(PART_PICTURE).png -resize 640x -colors 24 runs/$(PART_PICTURE).png

.PHONY: grade-density-picture
grade-density-picture: grade-place
	DEF_ODB=$(GRADE_BASE)/3_place.odb DEF_OUT=$(FLOW_DIR)/placed_$(PART_NAME).def \
	$(LAYOUT) flow/write_def.tcl > $(FLOW_DIR)/placed_$(PART_NAME)_def.log 2>&1
	python3 scripts/density_picture.py --def $(FLOW_DIR)/placed_$(PART_NAME).def \
	  --lefs $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) --out runs/density_$(PART_NAME).png

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The checks read the flow's databases and write only below $(CHECKS). Each
# prints one PASS or FAIL line with its figure and fails when it cannot run.
# They run on cores of their own, beside the flow's.
CHECK_THREADS = 4
CHECK_CPUS   ?= 8-11
CHECK_PIN     = taskset -c $(CHECK_CPUS)
CHECK_LAYOUT  = $(CHECK_PIN) $(LAYOUT_EXE) -exit -no_init -threads $(CHECK_THREADS)
CHECK_TIMER   = $(CHECK_PIN) openroad -exit -no_init -threads $(CHECK_THREADS)

# The checks read the placed and final layouts with the delivered RTL, its
# synthesis and its bench. CHECK_VARIANT names the layout.
CHECK_VARIANT ?= wide_record
CHECKS        = $(BUILD)/checks_$(CHECK_VARIANT)
CHECK_RTL     = $(PART_RTL)
CHECK_SYNTH   = $(GRADE_NETLIST)
CHECK_DESIGN  = $(PART_BUILD)/design.json
CHECK_BENCH   = $(METAL_BUILD)/rtl/icu_pkg.sv $(METAL_BUILD)/tb/$(TOP)_tb.sv
PLACED_ODB    = $(GRADE_BASE)/3_place.odb
FINAL_ODB     = $(GRADE_RESULTS)/6_final.odb
ROUTED_ODB    = $(GRADE_RESULTS)/6_final.odb
FINAL_DEF     = $(GRADE_RESULTS)/6_final.def
export ICU_GRADE = $(GRADE)
SNAPSHOT      = $(CHECKS)/place
MACRO_COUNT   = 8
CELL_MODELS   = $(CHECKS)/models/cells.f
RAM_MODELS    = $(sort $(wildcard tests/models/fakeram*.sv))
RTL_MODELS    = $(sort $(wildcard tests/models/*.sv))
BENCH         = $(CHECK_BENCH)
TECH_LEF      = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Inputs of each check; check-selftest gives corrupted ones.
SCAN_NETLIST        ?= $(CHECKS)/final/$(TOP).v
RESET_X_RTL         ?= $(CHECK_RTL)
RESET_X_NETLIST     ?= $(SNAPSHOT)/$(TOP).v
RESET_X_DIR         ?= $(CHECKS)/reset_x
POWER_NETLIST       ?= $(SNAPSHOT)/$(TOP).v
POWER_DEF           ?= $(SNAPSHOT)/$(TOP).def
POWER_DIR           ?= $(CHECKS)/power
POWER_MACRO_IDLE_MW ?= 1.5
POWER_PERIOD_NS     ?= $(PART_PERIOD)
POWER_STEPS         ?= simulate report
# The power targets of releases 1.4 to 1.6, the macros' against release
# 1.2.1's figures
POWER_TARGETS       ?= --full-max-mw 22.2 --half-max 0.585 --idle-max 0.10 --leakage-max-mw 0.35 \
                       --macro-max-mw 3.310 2.267 1.160
GATING_NETLIST      ?= $(CHECKS)/final/$(TOP).v
GATING_DEF          ?= $(CHECKS)/final/$(TOP).def
M7_DEF              ?=
M7_ABSTRACT         ?= $(GRADE_VIEWS)/$(TOP).lef
FLOORPLAN_DEF       ?= $(SNAPSHOT)/$(TOP).def
EQUIVALENCE_NETLIST ?= $(SNAPSHOT)/$(TOP).v
SPARES_DEF          ?= $(FINAL_DEF)
# The compact core starts fuller (specification, section 16.1), and the
# wide record store changes the start (section 17.2).
START_UTILIZATION   ?= 0.618

.PHONY: checks check-scan check-reset-x check-power check-power-routed check-gating check-m7 check-floorplan \
        check-spares equivalence check-selftest

# The placed database is copied out as DEF and netlist once per placement,
# so that every check sees the same layout while the flow goes on.
$(SNAPSHOT)/stamp: $(wildcard $(PLACED_ODB))
	@test -f $(PLACED_ODB) || { echo "no placed database $(PLACED_ODB); run make place"; exit 1; }
	mkdir -p $(SNAPSHOT)
	EXPORT_ODB=$(PLACED_ODB) EXPORT_DEF=$(SNAPSHOT)/$(TOP).def EXPORT_NETLIST=$(SNAPSHOT)/$(TOP).v \
	$(CHECK_LAYOUT) scripts/export_layout.tcl > $(SNAPSHOT)/export.log 2>&1
	touch $@

$(CHECKS)/final/stamp: $(wildcard $(FINAL_ODB))
	@test -f $(FINAL_ODB) || { echo "no routed database $(FINAL_ODB); run make final"; exit 1; }
	mkdir -p $(@D)
	EXPORT_ODB=$(FINAL_ODB) EXPORT_DEF=$(@D)/$(TOP).def EXPORT_NETLIST=$(@D)/$(TOP).v \
	$(CHECK_LAYOUT) scripts/export_layout.tcl > $(@D)/export.log 2>&1
	touch $@

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit-models $(PLATFORM)/verilog/stdcell --out $(@D) > /dev/null

# The spare flops come after placement, so the routed netlist is the one
# whose chains and spare flops are counted.
check-scan: $(SNAPSHOT)/stamp $(CELL_MODELS) $(CHECKS)/final/stamp
	@$(CHECK_PIN) python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --cell-models $(CELL_MODELS) \
	  --ram-models $(RAM_MODELS) --harness scripts/scan_shift_tb.sv --simulator $(SIMULATE) \
	  --threads $(CHECK_THREADS) --out $(CHECKS)/scan

check-reset-x: $(SNAPSHOT)/stamp $(CELL_MODELS)
	@$(CHECK_PIN) python3 scripts/check_reset_x.py --rtl $(RESET_X_RTL) --rtl-models $(RTL_MODELS) \
	  $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST) --cell-models $(CELL_MODELS) --ram-models $(RAM_MODELS)) \
	  --harness scripts/reset_x_tb.sv --simulator $(SIMULATE) --threads $(CHECK_THREADS) --out $(RESET_X_DIR)

# The same on the routed netlist, with its clock tree and repairs
.PHONY: check-reset-x-routed
check-reset-x-routed: $(CHECKS)/final/stamp
	@$(MAKE) --no-print-directory check-reset-x RESET_X_NETLIST=$(CHECKS)/final/$(TOP).v RESET_X_DIR=$(CHECKS)/reset_x_routed

# Activity comes from the placed netlist running the bench's workload, half
# and idle runs, and power from the slow corner with placement parasitics.
check-power: $(SNAPSHOT)/stamp $(CELL_MODELS)
	@$(CHECK_PIN) python3 scripts/check_power.py --steps $(POWER_STEPS) --netlist $(POWER_NETLIST) \
	  --def $(POWER_DEF) --cell-models $(CELL_MODELS) --ram-models $(RAM_MODELS) --bench $(BENCH) \
	  --wrapper scripts/power_window.sv --simulator $(SIMULATE) --threads $(CHECK_THREADS) \
	  --timer "$(CHECK_TIMER)" --power-script scripts/report_power.tcl --lefs $(CELL_LEFS) \
	  --libs $(SLOW_LIBS) $(MACRO_LIBS) --sdc $(SDC_FUNC) --corner slow --out $(POWER_DIR) \
	  --period-ns $(POWER_PERIOD_NS) $(if $(POWER_MACRO_IDLE_MW),--macro-idle-max-mw $(POWER_MACRO_IDLE_MW)) \
	  $(POWER_TARGETS)

# The same on the routed netlist, whose clock tree the placed one lacks
check-power-routed: $(CHECKS)/final/stamp
	@$(MAKE) --no-print-directory check-power POWER_NETLIST=$(CHECKS)/final/$(TOP).v \
	  POWER_DEF=$(CHECKS)/final/$(TOP).def POWER_DIR=$(CHECKS)/power_routed

# Power of the routed netlist by unit and group, from the activity that
# check-power-routed recorded
.PHONY: power-breakdown
power-breakdown: $(CHECKS)/final/stamp
	@$(CHECK_PIN) python3 scripts/power_breakdown.py --netlist $(CHECKS)/final/$(TOP).v \
	  --def $(CHECKS)/final/$(TOP).def --power-dir $(CHECKS)/power_routed --windows workload half idle bypass \
	  --timer "$(CHECK_TIMER)" --power-script scripts/report_power_units.tcl --lefs $(CELL_LEFS) \
	  --libs $(SLOW_LIBS) $(MACRO_LIBS) --sdc $(SDC_FUNC) --out $(CHECKS)/power_breakdown

# SLVT is bought after placement, so the routed layout is counted.
check-gating: $(SNAPSHOT)/stamp $(CHECKS)/final/stamp
	@python3 scripts/check_gating.py --netlist $(GATING_NETLIST) --def $(GATING_DEF) \
	  --synthesized $(CHECK_SYNTH) --lefs $(CELL_LEFS) --start-utilization $(START_UTILIZATION)

# The routed layout is read when the flow has one, else the placed one.
check-m7: $(SNAPSHOT)/stamp
	@def="$(M7_DEF)"; \
	if [ -z "$$def" ] && [ -f $(FINAL_DEF) ]; then def=$(FINAL_DEF); fi; \
	if [ -z "$$def" ] && [ -f $(ROUTED_ODB) ]; then \
	  mkdir -p $(CHECKS)/route; def=$(CHECKS)/route/$(TOP).def; \
	  EXPORT_ODB=$(ROUTED_ODB) EXPORT_DEF=$$def EXPORT_NETLIST=$(CHECKS)/route/$(TOP).v \
	  $(CHECK_LAYOUT) scripts/export_layout.tcl > $(CHECKS)/route/export.log 2>&1 || exit 1; \
	fi; \
	python3 scripts/check_m7.py --def $${def:-$(SNAPSHOT)/$(TOP).def} --technology-lef $(TECH_LEF) \
	  --reservation-def $(SNAPSHOT)/$(TOP).def --abstract $(M7_ABSTRACT) --macro $(TOP)

# Spare cells: the mix of every group and the distance from every standard
# cell to the nearest group, on the final layout, with every spare tied
SPARES_USED ?= 0

check-spares:
	@$(CHECK_PIN) python3 scripts/check_spares.py --def $(SPARES_DEF) --lefs $(CELL_LEFS) --libs $(SLOW_LIBS) \
	  --max-distance-um 20 --used $(SPARES_USED)

check-floorplan: $(SNAPSHOT)/stamp
	@FLOORPLAN_LEFS="$(CELL_LEFS)" FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_CONFIG=flow/config.mk \
	FLOORPLAN_START=$(START_UTILIZATION) \
	FLOORPLAN_NETLIST=$(CHECK_SYNTH) $(CHECK_TIMER) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1; \
	status=$$?; grep -E '^(  (pass|FAIL)  |floorplan (PASS|FAIL))' $(CHECKS)/floorplan.log; \
	if ! grep -qE '^floorplan (PASS|FAIL)' $(CHECKS)/floorplan.log; then \
	  echo "floorplan FAIL: no result, see $(CHECKS)/floorplan.log"; exit 1; fi; exit $$status

equivalence: $(SNAPSHOT)/stamp
	@$(CHECK_PIN) $(EQUIVALENCE) --top $(TOP) --rtl $(CHECK_RTL) --sdc $(SDC_FUNC) --cell-libs $(SLOW_LIBS) \
	  --macro-libs $(MACRO_LIBS) --netlist $(EQUIVALENCE_NETLIST) --synthesized $(CHECK_SYNTH) \
	  --threads $(CHECK_THREADS) --out $(CHECKS)/equivalence

# Quiet lanes: every bench run with the quiet-lane assertions, bound into
# the RTL, and on the routed netlist reaching the clock gates and registers
# by their names. QUIET_GATE_RUNS picks netlist runs by label (reset2 being
# the second reset run), all when empty.
QUIET_RTL       ?= $(CHECK_RTL)
QUIET_NETLIST   ?= $(CHECKS)/final/$(TOP).v
QUIET_GATE_RUNS ?=
QUIET_CHECK      = $(CHECK_PIN) python3 scripts/check_quiet_lanes.py --design $(CHECK_DESIGN) \
                   --package rtl/icu_pkg.sv --bench $(BENCH) --checker tb/icu_lane_quiet.sv \
                   --simulator $(SIMULATE) --threads $(CHECK_THREADS)

.PHONY: check-quiet-lanes check-quiet-lanes-netlist

check-quiet-lanes:
	@$(QUIET_CHECK) --rtl $(QUIET_RTL) --rtl-models $(RTL_MODELS) --out $(CHECKS)/quiet_lanes

check-quiet-lanes-netlist: $(CHECKS)/final/stamp $(CELL_MODELS)
	@$(QUIET_CHECK) --netlist $(QUIET_NETLIST) --cell-models $(CELL_MODELS) --ram-models $(RAM_MODELS) \
	  --gate-checker tb/icu_lane_quiet_gates.sv $(if $(QUIET_GATE_RUNS),--runs $(QUIET_GATE_RUNS)) \
	  --out $(CHECKS)/quiet_lanes_netlist

# Macro clocks: every rising edge at an SRAM macro's clock pin must come
# with an access, counted by a monitor bound into the macro models in the
# bench's workload, half and idle runs.
MACRO_CLOCK_RTL         ?= $(CHECK_RTL)
MACRO_CLOCK_NETLIST     ?= $(CHECKS)/final/$(TOP).v
MACRO_CLOCK_DIR         ?= $(CHECKS)/macro_clocks
MACRO_CLOCK_NETLIST_DIR ?= $(CHECKS)/macro_clocks_netlist
MACRO_CLOCK_RUNS         = workload half idle
MACRO_CLOCK_CHECK        = $(CHECK_PIN) python3 scripts/check_macro_clocks.py --design design.json \
                           --runs $(MACRO_CLOCK_RUNS) --bench $(BENCH) --monitor scripts/macro_clock_monitor.sv \
                           --macros $(MACRO_COUNT) \
                           --simulator $(SIMULATE) --threads $(CHECK_THREADS)

.PHONY: check-macro-clocks check-macro-clocks-netlist

check-macro-clocks: $(PART_BUILD)/stamp
	@$(MACRO_CLOCK_CHECK) --rtl $(MACRO_CLOCK_RTL) --rtl-models $(RTL_MODELS) --out $(MACRO_CLOCK_DIR)

check-macro-clocks-netlist: $(CHECKS)/final/stamp $(CELL_MODELS)
	@$(MACRO_CLOCK_CHECK) --netlist $(MACRO_CLOCK_NETLIST) --cell-models $(CELL_MODELS) \
	  --ram-models $(RAM_MODELS) --out $(MACRO_CLOCK_NETLIST_DIR)

# Clock arrival at each SRAM clock pin, from a sign-off run's layout and
# extracted parasitics, at both corners
MACRO_CLOCK_RUN ?= $(BUILD)/signoff/$(PART_FOLDER)

.PHONY: report-macro-clocks
report-macro-clocks:
	@for corner in SS FF; do \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; [ $$corner = FF ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	  MACRO_CLOCK_LIBS="$$libs" MACRO_CLOCK_ODB=$(MACRO_CLOCK_RUN)/layout/final.odb \
	  MACRO_CLOCK_SPEF=$(MACRO_CLOCK_RUN)/parasitics/$$corner.spef MACRO_CLOCK_SDC=$(SDC_FUNC) \
	  $(CHECK_TIMER) scripts/report_macro_clocks.tcl > $(MACRO_CLOCK_RUN)/macro_clocks_$$corner.log 2>&1 \
	    || { tail -5 $(MACRO_CLOCK_RUN)/macro_clocks_$$corner.log; exit 1; }; \
	  sed -n "s/^macro-clock /$$corner /p" $(MACRO_CLOCK_RUN)/macro_clocks_$$corner.log; \
	done

# Power from activity with the layout's delays
include scripts/power_timed.mk

# Read-data setup from the SRAM macros at SS and hold into their inputs at
# FF, on the routed layout with the flow's extraction, or with MARGIN_RUN
# set to a sign-off run's folder, on that run's layout and extraction
MARGIN_RUN ?=
MARGIN_ODB  = $(if $(MARGIN_RUN),$(MARGIN_RUN)/layout/final.odb,$(FINAL_ODB))
MARGIN_SPEF = $(if $(MARGIN_RUN),$(MARGIN_RUN)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef,$(dir $(FINAL_ODB))6_final.spef)
MARGIN_LOGS = $(or $(MARGIN_RUN),$(CHECKS))
# Sign-off writes its database in the timer's own format.
MARGIN_TOOL = $(if $(MARGIN_RUN),$(CHECK_TIMER),$(CHECK_LAYOUT))

.PHONY: report-macro-margins
report-macro-margins: $(if $(MARGIN_RUN),,$(CHECKS)/final/stamp)
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; spef=$(call MARGIN_SPEF,slow); \
	  [ $$corner = fast ] && { libs="$(FAST_LIBS) $(MACRO_LIBS)"; spef=$(call MARGIN_SPEF,fast); }; \
	  MARGIN_LIBS="$$libs" MARGIN_ODB=$(MARGIN_ODB) MARGIN_SPEF=$$spef \
	  MARGIN_SDC=$(SDC_FUNC) MARGIN_CORNER=$$corner MARGIN_MACROS=$(MACRO_COUNT) \
	  $(MARGIN_TOOL) scripts/report_macro_margins.tcl > $(MARGIN_LOGS)/macro_margins_$$corner.log 2>&1 \
	    || { tail -5 $(MARGIN_LOGS)/macro_margins_$$corner.log; exit 1; }; \
	  grep "^macro-margin" $(MARGIN_LOGS)/macro_margins_$$corner.log || exit 1; \
	done

# Every check runs, and the target fails if one of them did.
CHECK_LIST = check-floorplan check-gating check-m7 check-scan check-reset-x check-reset-x-routed \
             check-quiet-lanes check-quiet-lanes-netlist equivalence check-power-routed \
             check-macro-clocks check-macro-clocks-netlist check-spares

checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks FAIL:$$failed"; exit 1; fi; echo "checks PASS"

check-selftest: $(SNAPSHOT)/stamp $(CELL_MODELS) $(PART_BUILD)/stamp
	@python3 scripts/selftest.py --make "$(MAKE) --no-print-directory" --equivalence-target equivalence \
	  --netlist $(SNAPSHOT)/$(TOP).v --def $(SNAPSHOT)/$(TOP).def --rtl $(CHECK_RTL) --eco-rtl $(CHECK_RTL) \
	  --spares-def $(SPARES_DEF) --lefs $(CELL_LEFS) \
	  --power-dir $(CHECKS)/power --out $(CHECKS)/selftest

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------

.PHONY: ci signoff check-model ci-function signoff-config

PART_CONFIG = $(TOP)_wide_record
PART_FOLDER = wide_record

# The reference model's own tests
check-model:
	python3 model/icu_model.py --check

# Lock, design, bench, mutants and coverage on the delivered RTL
ci-function: $(GRADE_DESIGN)
	signoff run signoff/$(PART_CONFIG).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ci

# The flow through global placement, with the placement checks
ci-flow: grade-place
	CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(SDC_FUNC) CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	$(PLACE_CHECK) > $(FLOW_DIR)/ci_check.log 2>&1 || (tail -20 $(FLOW_DIR)/ci_check.log; exit 1)

# The early sign-off on the placed layout
early: $(SNAPSHOT)/stamp
	signoff run signoff/$(PART_CONFIG).toml --early $(SNAPSHOT)/$(TOP).def

# The model's tests and the function checks, the flow through global
# placement, equivalence of the placed netlist with the RTL, the early
# sign-off and the floorplan check on it
CI_STEPS = check-model ci-function check-quiet-lanes side-by-side ci-flow equivalence early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step $$step FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Release 1.6's final DEF, the start of the frozen comparison, is rebuilt
# from its release commit in a folder of its own. A rebuild that differs
# from the recorded DEF stops make signoff.
RELEASE_1_6_COMMIT = d52852e
RELEASE_1_6_SHA256 = 3c2aaccb42ce5d90cba44185477b5cea03990b3761c1ed53f8e6f66e616f6e8b
RELEASE_1_6_TREE   = $(BUILD)/release_1_6
RELEASE_1_6_DEF    = $(RELEASE_1_6_TREE)/build/flow/results/asap7/$(TOP)/wide_record/6_final.def

.PHONY: release-1.6-def
release-1.6-def: $(RELEASE_1_6_TREE)/stamp

$(RELEASE_1_6_TREE)/stamp:
	rm -rf $(RELEASE_1_6_TREE)
	mkdir -p $(RELEASE_1_6_TREE)
	git archive $(RELEASE_1_6_COMMIT) | tar -x -C $(RELEASE_1_6_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_1_6_TREE) wide_record THREADS=$(THREADS) CPUS=$(CPUS) \
	  > $(RELEASE_1_6_TREE)/make.log 2>&1 || { tail -20 $(RELEASE_1_6_TREE)/make.log; exit 1; }
	@found=$$(sha256sum $(RELEASE_1_6_DEF) | cut -d' ' -f1); \
	if [ "$$found" = "$(RELEASE_1_6_SHA256)" ]; then echo "release 1.6 DEF PASS: $$found"; \
	else echo "release 1.6 DEF FAIL: $$found, recorded $(RELEASE_1_6_SHA256)"; exit 1; fi
	touch $@

# Every level from a clean checkout to GDS: release 1.6's layout as the
# frozen start, then the layout, its views and pictures. The whole
# sign-off runs beside the project's own checks, which have cores of their
# own.
signoff: $(RELEASE_1_6_TREE)/stamp wide_record views wide_record-picture wide_record-density-picture
	$(MAKE) --no-print-directory -j 2 signoff-config checks

signoff-config:
	$(PIN) signoff run signoff/$(PART_CONFIG).toml -j $(THREADS) --out $(BUILD)/signoff/$(PART_FOLDER)

# Port behaviour of release 1.6 against release 1.2.1
include tests/side_by_side.mk
