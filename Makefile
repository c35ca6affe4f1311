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

# Release 1.6 (PART=wide_record) adds the wide record macro.
MACROS     = fakeram_256x128 fakeram_256x64 fakeram7_256x32 $(if $(filter wide_record,$(PART)),fakeram7_256x256)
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
ORFS       = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             ICU_BUILD=$(abspath $(BUILD)) THREADS=$(THREADS) $(ORFS_OLD) \
             -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: FORCE synth floorplan place place-report cts cts-report route final views ci-flow early picture layout-picture clean-flow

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
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

# A netlist that comes out unchanged restarts no layout stage, since the
# copy below compares content.
$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(PIN) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1
	$(call replace_or_touch,$@.new,$@)

# A changed netlist or constraint file restarts the layout at its first stage.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.odb; }

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/constraints.sha256
	mkdir -p $(RESULTS)
	cmp -s $(SDC_FUNC) $@ || { cp $(SDC_FUNC) $@; rm -f $(RESULTS)/1_synth.odb; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYOUT_STAMPS)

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

# ----------------------------------------------------------------------------
# ECO: clock gates on the SRAM macros
# ----------------------------------------------------------------------------

# The RTL change is a patch that is applied to a copy of rtl/, and the
# layout change is a script on the routed database above, which stays as
# it is. The ECO's database is the flow variant eco, finished by the
# flow's own report and GDS steps.
ECO_PATCH     = eco/macro_clock_gates.patch
ECO_SCRIPT    = eco/macro_clock_gates.tcl
ECO_BUILD     = $(BUILD)/eco
ECO_RTL_DIR   = $(ECO_BUILD)/rtl
ECO_RTL       = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_NETLIST   = $(ECO_BUILD)/synth/$(TOP).v
ECO_RESULTS   = $(FLOW_DIR)/results/asap7/$(TOP)/eco
ECO_ORFS      = $(ORFS) FLOW_VARIANT=eco

STAMP_eco_rtl    = $(RTL) $(ECO_PATCH) design.json
STAMP_eco_layout = $(ECO_SCRIPT) $(RESULTS)/6_final.odb

.PHONY: eco eco-rtl eco-synth

eco-rtl: $(ECO_RTL_DIR)/stamp

# The ECO's design description names the patched copy in place of rtl/.
$(ECO_RTL_DIR)/stamp: $(STAMPS)/eco_rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)/
	patch -p1 -s -d $(ECO_BUILD) < $(ECO_PATCH)
	sed 's|"rtl/|"$(ECO_RTL_DIR)/|' design.json > $(ECO_BUILD)/design.json
	touch $@

# The patched RTL is synthesized as the ECO's reference for equivalence.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL_DIR)/stamp $(STAMPS)/synth.sha256
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(PIN) $(SYNTHESIS) > $(@D)/synth.log 2>&1
	$(call replace_or_touch,$@.new,$@)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_layout.sha256
	$(call routed_eco,$(ECO_RESULTS),$(RESULTS),$(ECO_SCRIPT),eco,5_eco_gates,$(ECO_BUILD),$(ECO_ORFS))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call finish_eco,$(ECO_BUILD),$(ECO_ORFS))

eco: final eco-synth
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Release 1.2: spare cells
# ----------------------------------------------------------------------------

# Spare-cell groups go into the routed layout of release 1.1 as a base-layer
# ECO. Their positions come from that layout's placement.
SPARES_SCRIPT  = eco/spare_cells.tcl
SPARES_BUILD   = $(BUILD)/spares
SPARES_GROUPS  = $(SPARES_BUILD)/groups.tcl
SPARES_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/spares
SPARES_ORFS    = SPARE_GROUPS=$(abspath $(SPARES_GROUPS)) $(ORFS) FLOW_VARIANT=spares

STAMP_spares_groups = scripts/spare_groups.py $(ECO_RESULTS)/6_final.def
STAMP_spares_layout = $(SPARES_SCRIPT) $(ECO_RESULTS)/6_final.odb

.PHONY: spares

$(SPARES_GROUPS): $(STAMPS)/spares_groups.sha256
	mkdir -p $(@D)
	$(PIN) python3 scripts/spare_groups.py --def $(ECO_RESULTS)/6_final.def --lefs $(CELL_LEFS) \
	  --reach-um 18 --dense-reach-um 14 --out $@.new > $(SPARES_BUILD)/groups.log
	$(call replace_or_touch,$@.new,$@)

$(SPARES_RESULTS)/6_1_fill.odb: $(STAMPS)/spares_layout.sha256 $(SPARES_GROUPS)
	$(call routed_eco,$(SPARES_RESULTS),$(ECO_RESULTS),$(SPARES_SCRIPT),spares,5_spares,$(SPARES_BUILD),$(SPARES_ORFS))

$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_1_fill.odb
	$(call finish_eco,$(SPARES_BUILD),$(SPARES_ORFS))

spares: eco
	@$(MAKE) --no-print-directory $(SPARES_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Release 1.2.1: metal-only revision
# ----------------------------------------------------------------------------

# The revision's patch applies to a copy of release 1.1's patched RTL and of
# the testbench, its cases and the design description, whose bench runs read
# the copied cases. Its layout uses only the spares and metal of release 1.2.
METAL_PATCH   = eco/depth_bias_reset.patch
METAL_SCRIPT  = eco/depth_bias_reset.tcl
METAL_BUILD   = $(BUILD)/metal
METAL_RTL     = $(patsubst rtl/%,$(METAL_BUILD)/rtl/%,$(RTL))
METAL_NETLIST = $(METAL_BUILD)/synth/$(TOP).v
METAL_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/metal
METAL_ORFS    = $(ORFS) FLOW_VARIANT=metal

STAMP_metal_rtl    = $(RTL) $(ECO_PATCH) $(METAL_PATCH) eco/scan_entry.patch design.json $(wildcard tb/*.sv) \
                     tests/make_cases.py $(sort $(wildcard tests/cases/*))
STAMP_metal_layout = $(METAL_SCRIPT) $(SPARES_RESULTS)/6_final.odb

.PHONY: metal metal-rtl metal-synth

metal-rtl: $(METAL_BUILD)/stamp

$(METAL_BUILD)/stamp: $(STAMPS)/metal_rtl.sha256 $(ECO_RTL_DIR)/stamp
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(METAL_BUILD)/tests
	mkdir -p $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(METAL_BUILD)/tests
	cp $(ECO_RTL) $(METAL_BUILD)/rtl/
	cp tb/*.sv $(METAL_BUILD)/tb/
	cp -r tests/cases tests/make_cases.py $(METAL_BUILD)/tests/
	cp design.json $(METAL_BUILD)/design.json
	patch -p1 -s -d $(METAL_BUILD) < $(METAL_PATCH)
	patch -p1 -s -d $(METAL_BUILD) < eco/scan_entry.patch
	sed -i -e 's|"rtl/|"$(METAL_BUILD)/rtl/|' -e 's|"tb/|"$(METAL_BUILD)/tb/|' \
	  -e 's|"tests/cases"|"$(METAL_BUILD)/tests/cases"|' \
	  -e 's|^\( *"+test=[^"]*\)"|\1 +cases=$(METAL_BUILD)/tests/cases"|' $(METAL_BUILD)/design.json
	touch $@

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(METAL_BUILD)/stamp $(STAMPS)/synth.sha256
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(METAL_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(PIN) $(SYNTHESIS) > $(@D)/synth.log 2>&1
	$(call replace_or_touch,$@.new,$@)

$(METAL_RESULTS)/6_1_fill.odb: $(STAMPS)/metal_layout.sha256
	$(call routed_eco,$(METAL_RESULTS),$(SPARES_RESULTS),$(METAL_SCRIPT),metal,5_metal,$(METAL_BUILD),$(METAL_ORFS))

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(call finish_eco,$(METAL_BUILD),$(METAL_ORFS))

metal: spares metal-synth
	@$(MAKE) --no-print-directory $(METAL_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Release 1.6: the record store in one 256x256 and one 256x128 macro
# ----------------------------------------------------------------------------

# Release 1.6's RTL is release 1.2.1's as its patches leave it, with the
# record buffer and its memory wrappers changed by one more patch, applied
# to a copy. Its design description is release 1.2.1's with the patched
# copy's files, the wide macro's wrapper and the wide macro added; the bench,
# its cases and its runs stay release 1.2.1's.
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
# Releases 1.3 and 1.4: parts implemented anew
# ----------------------------------------------------------------------------

# The 1.2 GHz grade (release 1.3, PART=grade) and the low-power part
# (release 1.4, PART=lowpower) implement release 1.2.1's RTL, as the
# revision's patches leave it, anew from synthesis in the same outline, the
# grade with the core clock at 833 ps. Synthesis and the flow's own repairs
# take RVT and LVT cells only; SLVT is bought on late paths by a stage of
# their own. GRADE_SLVT = stock lets synthesis and the repairs choose SLVT as
# the 1.125 GHz flow does, for comparison runs of their own GRADE_VARIANT.
# The targets lowpower and lowpower-% run the part targets with PART=lowpower.
PARTS          = grade lowpower compact wide_record
PARTS_1125MHZ  = lowpower compact wide_record
PART          ?= $(if $(filter $(PARTS_1125MHZ),$(CHECK_VARIANT)),$(CHECK_VARIANT),grade)
# Each part's own hooks join the grade's in the stamps of their stages.
# Release 1.5 (PART=compact) is release 1.4's flow in a smaller outline,
# and release 1.6 (PART=wide_record) release 1.5's with its own RTL.
LOWPOWER_FLOORPLAN = flow/lowpower.mk flow/lowpower_parasitics.tcl
LOWPOWER_CTS       = flow/lowpower_cts.tcl flow/lowpower_post_cts.tcl flow/lowpower_macro_gates.tcl
ifneq ($(filter $(PARTS_1125MHZ),$(PART)),)
GRADE          = 1125mhz
PART_NAME      = $(PART)
PART_PERIOD    = 0.889
PART_FLOORPLAN = $(LOWPOWER_FLOORPLAN) $(if $(filter compact wide_record,$(PART)),flow/compact.mk) \
                 $(if $(filter wide_record,$(PART)),flow/wide_record.mk)
PART_CTS       = $(LOWPOWER_CTS)
PART_ECO       = flow/lowpower_eco.tcl
PART_VIEWS     =
else
GRADE          = 1200mhz
PART_NAME      = grade_$(GRADE)
PART_PERIOD    = 0.833
PART_FLOORPLAN =
PART_CTS       = flow/grade_post_cts.tcl
PART_ECO       =
PART_VIEWS     = $(GRADE)
endif
GRADE_VARIANT ?= $(PART_NAME)_base
# The part's RTL and design description: release 1.2.1's, or release 1.6's
PART_BUILD     = $(if $(filter wide_record,$(PART)),$(WIDE_BUILD),$(METAL_BUILD))
PART_RTL       = $(if $(filter wide_record,$(PART)),$(WIDE_RTL),$(METAL_RTL))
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

# The spare groups go into the grade's routed layout by release 1.2's own
# scripts, as the grade's last stage.
GRADE_RESULTS        = $(FLOW_DIR)/results/asap7/$(TOP)/$(PART_FINAL)
GRADE_SPARES_BUILD   = $(BUILD)/$(PART_FINAL)
GRADE_SPARES_GROUPS  = $(GRADE_SPARES_BUILD)/groups.tcl
GRADE_SPARES_ORFS    = SPARE_GROUPS=$(abspath $(GRADE_SPARES_GROUPS)) \
                       $(subst FLOW_VARIANT=$(GRADE_VARIANT),FLOW_VARIANT=$(PART_FINAL),$(GRADE_ORFS))

PART_STAMP_PREFIX = $(if $(filter $(PARTS_1125MHZ),$(PART)),$(PART_FINAL),grade)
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

# The part's design description: release 1.2.1's, with the part's core
# period, its bench runs at that period, and the part's flow settings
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

.PHONY: $(PARTS_1125MHZ)
PART_STEPS = synth place cts grt route final views picture density-picture
$(PARTS_1125MHZ) $(foreach part,$(PARTS_1125MHZ),$(addprefix $(part)-,$(PART_STEPS))):
	@$(MAKE) --no-print-directory grade$(patsubst $(firstword $(subst -, ,$@))%,%,$@) PART=$(firstword $(subst -, ,$@))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of release 1.2.1 come from the revision's database, those of
# the older releases from theirs (VIEWS_RESULTS=$(RESULTS), $(ECO_RESULTS)
# or $(SPARES_RESULTS)). Any other results folder that VIEWS_RESULTS names
# is taken as it stands.
VIEWS_RESULTS ?= $(METAL_RESULTS)
VIEWS_LOGS     = $(VIEWS)/logs
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_GRADE   ?=
VIEWS_RUN      = $(if $(VIEWS_GRADE),ICU_GRADE=$(VIEWS_GRADE)) \
                 VIEWS_TOP=$(TOP) VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
                 VIEWS_RULES=$(PLATFORM)/rcx_patterns.rules

# Every model is written in a session of its own. With both corners loaded,
# the fast model took the slow clock-to-output.
define views_model
	$(VIEWS_RUN) VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_SDC=$(3) VIEWS_EXTRACT=$(4) VIEWS_ABSTRACT=$(5) \
	VIEWS_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)" \
	$(PIN) $(LAYOUT) flow/views.tcl > $(VIEWS_LOGS)/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/$(2)_$(1).log; exit 1; }
endef

# make views writes the views of releases 1.6 and 1.5 and of the 1.2 GHz
# grade, and release-views release 1.2.1's. Release 1.6's abstract must show
# release 1.5's pins.
.PHONY: release-views
views: wide_record-views compact-views grade-views
	python3 scripts/lef_pins.py --lef $(BUILD)/views_wide_record/$(TOP).lef --reference $(BUILD)/views_compact/$(TOP).lef

release-views: $(if $(filter $(METAL_RESULTS),$(VIEWS_RESULTS)),metal,$(if $(filter $(SPARES_RESULTS),$(VIEWS_RESULTS)),spares,$(if $(filter $(ECO_RESULTS),$(VIEWS_RESULTS)),eco,$(if $(filter $(RESULTS),$(VIEWS_RESULTS)),final))))
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_LOGS)
	$(call views_model,slow,func,$(SDC_FUNC),1,1)
	$(call views_model,slow,shift,$(SDC_SHIFT),0,0)
	$(call views_model,fast,func,$(SDC_FUNC),1,0)
	$(call views_model,fast,shift,$(SDC_SHIFT),0,0)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(VIEWS_RESULTS)/6_final.v   $(VIEWS)/$(TOP).v
	$(call views_sdc,$(SDC_FUNC),$(VIEWS)/$(TOP)_func.sdc)
	$(call views_sdc,$(SDC_SHIFT),$(VIEWS)/$(TOP)_shift.sdc)
	$(PIN) $(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS) --top $(TOP) --lefs $(CELL_LEFS) \
	  --slow-libs $(SLOW_LIBS) $(MACRO_LIBS) --fast-libs $(FAST_LIBS) $(MACRO_LIBS) \
	  --timer "openroad -exit -no_init" --jobs $(THREADS) --out $(VIEWS_LOGS)/check
	$(MAKE) --no-print-directory pin-timing

# A grade's hand-off constraints select its period and budgets themselves.
define views_sdc
	{ $(if $(VIEWS_GRADE),echo '# Speed grade $(VIEWS_GRADE) of these constraints'; echo 'set ::env(ICU_GRADE) $(VIEWS_GRADE)';) \
	  cat $(1); } > $(2)
endef

# The integration notes' pin-timing tables, from the models of each mode

define pin_timing
	python3 scripts/pin_timing.py --slow $(VIEWS)/$(TOP)_$(1)_slow.lib --fast $(VIEWS)/$(TOP)_$(1)_fast.lib \
	  --sdc $(2) --mode $(1) > $(VIEWS)/pin_timing_$(1).rst || { cat $(VIEWS)/pin_timing_$(1).rst; exit 1; }
	@tail -1 $(VIEWS)/pin_timing_$(1).rst
endef

# The parts' views, beside release 1.2.1's. Only the grade's constraints
# name their speed grade, since 1125mhz is the constraints' default.
GRADE_VIEWS = $(BUILD)/views_$(PART_NAME)

.PHONY: grade-views
grade-views: grade
	$(MAKE) --no-print-directory release-views VIEWS_RESULTS=$(GRADE_RESULTS) VIEWS=$(GRADE_VIEWS) \
	  VIEWS_GRADE=$(PART_VIEWS)

.PHONY: pin-timing
pin-timing:
	$(call pin_timing,func,$(VIEWS)/$(TOP)_func.sdc)
	$(call pin_timing,shift,$(VIEWS)/$(TOP)_shift.sdc)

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

# The layout picture shows the release's layout, the revision's.
layout-picture: metal
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(METAL_RESULTS)/6_final.def PICTURE_OUT=$(FLOW_DIR)/layout.png \
	$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	convert $(FLOW_DIR)/layout.png -resize 640x -colors 24 runs/layout.png

# Failing setup paths of release 1.2.1's routed layout at the grade's
# period, by register family, with a trial of the grade's SLVT purchase
.PHONY: grade-late-paths
GRADE_LATE_DIR      ?= $(BUILD)/late_paths
LATE_SLVT_BUDGET_UW ?= 1000

grade-late-paths: metal
	mkdir -p $(GRADE_LATE_DIR)
	ICU_GRADE=$(GRADE) LATE_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" LATE_ODB=$(METAL_RESULTS)/6_final.odb \
	LATE_SPEF=$(METAL_RESULTS)/6_final.spef LATE_SDC=$(SDC_FUNC) LATE_SLVT_TARGET_PS=0 \
	LATE_SLVT_BUDGET_UW=$(LATE_SLVT_BUDGET_UW) LATE_OUT=$(abspath $(GRADE_LATE_DIR)) \
	$(PIN) $(LAYOUT) scripts/report_late_paths.tcl > $(GRADE_LATE_DIR)/report.log 2>&1
	grep -E '^(worst slack|tns|failing|late-paths vt|SLVT)' $(GRADE_LATE_DIR)/report.log

# The parts' layouts, beside release 1.2.1's
PART_PICTURE = layout_$(or $(PART_VIEWS),$(PART_NAME))

.PHONY: grade-picture
grade-picture: grade
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(GRADE_RESULTS)/6_final.def PICTURE_OUT=$(FLOW_DIR)/$(PART_PICTURE).png \
	$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/$(PART_PICTURE)_picture.log 2>&1
	convert $(FLOW_DIR)/$(PART_PICTURE).png -resize 640x -colors 24 runs/$(PART_PICTURE).png

# Placement density of a part, from its placed database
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

# The checks read release 1.0's layout, or with CHECK_VARIANT=eco the ECO's
# routed layout, the patched RTL and its synthesis. The ECO has no placed
# stage, so its routed database stands for both. CHECK_VARIANT=spares and
# metal read the layouts of releases 1.2 and 1.2.1 in the same way, and
# metal runs the revision's patched testbench. CHECK_VARIANT=grade reads the
# 1.2 GHz grade's placed and final layouts with release 1.2.1's RTL and
# bench, at the grade's period, CHECK_VARIANT=lowpower release 1.4's,
# compact release 1.5's and wide_record release 1.6's with its own RTL.
CHECK_VARIANT ?= base
ifeq ($(CHECK_VARIANT),eco)
CHECKS        = $(BUILD)/checks_eco
CHECK_RTL     = $(ECO_RTL)
CHECK_SYNTH   = $(ECO_NETLIST)
PLACED_ODB    = $(ECO_RESULTS)/6_final.odb
FINAL_ODB     = $(ECO_RESULTS)/6_final.odb
ROUTED_ODB    = $(ECO_RESULTS)/6_final.odb
FINAL_DEF     = $(ECO_RESULTS)/6_final.def
else ifeq ($(CHECK_VARIANT),spares)
CHECKS        = $(BUILD)/checks_spares
CHECK_RTL     = $(ECO_RTL)
CHECK_SYNTH   = $(ECO_NETLIST)
PLACED_ODB    = $(SPARES_RESULTS)/6_final.odb
FINAL_ODB     = $(SPARES_RESULTS)/6_final.odb
ROUTED_ODB    = $(SPARES_RESULTS)/6_final.odb
FINAL_DEF     = $(SPARES_RESULTS)/6_final.def
else ifeq ($(CHECK_VARIANT),metal)
CHECKS        = $(BUILD)/checks_metal
CHECK_RTL     = $(METAL_RTL)
CHECK_SYNTH   = $(METAL_NETLIST)
CHECK_DESIGN  = $(METAL_BUILD)/design.json
CHECK_BENCH   = $(METAL_BUILD)/rtl/icu_pkg.sv $(METAL_BUILD)/tb/$(TOP)_tb.sv
PLACED_ODB    = $(METAL_RESULTS)/6_final.odb
FINAL_ODB     = $(METAL_RESULTS)/6_final.odb
ROUTED_ODB    = $(METAL_RESULTS)/6_final.odb
FINAL_DEF     = $(METAL_RESULTS)/6_final.def
else ifneq ($(filter $(PARTS),$(CHECK_VARIANT)),)
CHECKS        = $(BUILD)/checks_$(CHECK_VARIANT)
CHECK_RTL     = $(PART_RTL)
CHECK_SYNTH   = $(GRADE_NETLIST)
CHECK_DESIGN  = $(PART_BUILD)/design.json
CHECK_BENCH   = $(METAL_BUILD)/rtl/icu_pkg.sv $(METAL_BUILD)/tb/$(TOP)_tb.sv
PLACED_ODB    = $(GRADE_BASE)/3_place.odb
FINAL_ODB     = $(GRADE_RESULTS)/6_final.odb
ROUTED_ODB    = $(GRADE_RESULTS)/6_final.odb
FINAL_DEF     = $(GRADE_RESULTS)/6_final.def
M7_ABSTRACT   = $(GRADE_VIEWS)/$(TOP).lef
GATING_NETLIST = $(CHECKS)/final/$(TOP).v
GATING_DEF     = $(CHECKS)/final/$(TOP).def
SCAN_NETLIST   = $(CHECKS)/final/$(TOP).v
export ICU_GRADE = $(GRADE)
else
CHECKS        = $(BUILD)/checks
CHECK_RTL     = $(RTL)
CHECK_SYNTH   = $(NETLIST)
PLACED_ODB    = $(RESULTS)/3_place.odb
FINAL_ODB     = $(RESULTS)/6_final.odb
ROUTED_ODB    = $(RESULTS)/5_route.odb
FINAL_DEF     = $(RESULTS)/6_final.def
endif
SNAPSHOT      = $(CHECKS)/place
MACRO_COUNT   = $(if $(filter wide_record,$(CHECK_VARIANT)),8,9)
CELL_MODELS   = $(CHECKS)/models/cells.f
RAM_MODELS    = $(sort $(wildcard tests/models/fakeram*.sv))
RTL_MODELS    = $(sort $(wildcard tests/models/*.sv))
CHECK_DESIGN ?= design.json
CHECK_BENCH  ?= rtl/icu_pkg.sv tb/$(TOP)_tb.sv
BENCH         = $(CHECK_BENCH)
TECH_LEF      = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Inputs of each check; check-selftest gives corrupted ones.
SCAN_NETLIST        ?= $(SNAPSHOT)/$(TOP).v
RESET_X_RTL         ?= $(CHECK_RTL)
RESET_X_NETLIST     ?= $(SNAPSHOT)/$(TOP).v
RESET_X_DIR         ?= $(CHECKS)/reset_x
POWER_NETLIST       ?= $(SNAPSHOT)/$(TOP).v
POWER_DEF           ?= $(SNAPSHOT)/$(TOP).def
POWER_DIR           ?= $(CHECKS)/power
POWER_MACRO_IDLE_MW ?= $(if $(filter eco spares metal $(PARTS),$(CHECK_VARIANT)),1.5)
POWER_PERIOD_NS     ?= $(if $(filter $(PARTS),$(CHECK_VARIANT)),$(PART_PERIOD),0.889)
POWER_STEPS         ?= simulate report
# Release 1.4's power targets, against release 1.2.1's figures, which
# release 1.5 keeps
POWER_TARGETS       ?= $(if $(filter $(PARTS_1125MHZ),$(CHECK_VARIANT)),--full-max-mw 22.2 --half-max 0.585 --idle-max 0.10 \
                       --leakage-max-mw 0.35 --macro-max-mw 3.310 2.267 1.160)
GATING_NETLIST      ?= $(SNAPSHOT)/$(TOP).v
GATING_DEF          ?= $(SNAPSHOT)/$(TOP).def
M7_DEF              ?=
M7_ABSTRACT         ?= $(VIEWS)/$(TOP).lef
FLOORPLAN_DEF       ?= $(SNAPSHOT)/$(TOP).def
EQUIVALENCE_NETLIST ?= $(SNAPSHOT)/$(TOP).v
SPARES_DEF          ?= $(FINAL_DEF)
# Release 1.5's smaller core starts fuller (specification, section 16.1),
# and release 1.6's record store changes the start (section 17.2).
START_UTILIZATION   ?= $(if $(filter compact,$(CHECK_VARIANT)),0.616,$(if $(filter wide_record,$(CHECK_VARIANT)),0.618,0.52))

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

# The parts' spare flops come after placement, so their routed netlist is
# the one whose chains and spare flops are counted.
check-scan: $(SNAPSHOT)/stamp $(CELL_MODELS) $(if $(filter $(PARTS),$(CHECK_VARIANT)),$(CHECKS)/final/stamp)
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

# The parts buy their SLVT after placement, so their routed layouts are counted.
check-gating: $(SNAPSHOT)/stamp $(if $(filter $(PARTS),$(CHECK_VARIANT)),$(CHECKS)/final/stamp)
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
# cell to the nearest group, on the final layout. Release 1.2.1 uses nine
# spares, and every other spare stays tied.
SPARES_USED ?= $(if $(filter metal,$(CHECK_VARIANT)),9,0)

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
# bench's workload, half and idle runs. The RTL is the ECO's patched copy.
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

check-macro-clocks: $(ECO_RTL_DIR)/stamp
	@$(MACRO_CLOCK_CHECK) --rtl $(MACRO_CLOCK_RTL) --rtl-models $(RTL_MODELS) --out $(MACRO_CLOCK_DIR)

check-macro-clocks-netlist: $(CHECKS)/final/stamp $(CELL_MODELS)
	@$(MACRO_CLOCK_CHECK) --netlist $(MACRO_CLOCK_NETLIST) --cell-models $(CELL_MODELS) \
	  --ram-models $(RAM_MODELS) --out $(MACRO_CLOCK_NETLIST_DIR)

# Clock arrival at each SRAM clock pin, from a sign-off run's layout and
# extracted parasitics, at both corners
MACRO_CLOCK_RUN ?= $(BUILD)/signoff/eco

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
# On the ECO's layout the placed and routed netlists are one, and the macro
# clock check runs on the patched RTL and the routed netlist. The layouts
# with spare cells add the spare check.
ifneq ($(filter $(PARTS),$(CHECK_VARIANT)),)
CHECK_LIST = check-floorplan check-gating check-m7 check-scan check-reset-x check-reset-x-routed \
             check-quiet-lanes check-quiet-lanes-netlist equivalence check-power-routed \
             check-macro-clocks check-macro-clocks-netlist check-spares
else ifneq ($(filter eco spares metal,$(CHECK_VARIANT)),)
CHECK_LIST = check-floorplan check-gating check-m7 check-scan check-reset-x check-quiet-lanes \
             check-quiet-lanes-netlist equivalence check-power-routed check-macro-clocks check-macro-clocks-netlist \
             $(if $(filter spares metal,$(CHECK_VARIANT)),check-spares)
else
CHECK_LIST = check-floorplan check-gating check-m7 check-scan check-reset-x check-reset-x-routed \
             check-quiet-lanes check-quiet-lanes-netlist equivalence check-power check-power-routed
endif

checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks FAIL:$$failed"; exit 1; fi; echo "checks PASS"

# The spare cases need a layout with spares, so they run with
# CHECK_VARIANT=spares or metal alone.
check-selftest: $(SNAPSHOT)/stamp $(CELL_MODELS) $(ECO_RTL_DIR)/stamp
	@python3 scripts/selftest.py --make "$(MAKE) --no-print-directory" --equivalence-target equivalence \
	  --netlist $(SNAPSHOT)/$(TOP).v --def $(SNAPSHOT)/$(TOP).def --rtl $(RTL) --eco-rtl $(ECO_RTL) \
	  $(if $(filter spares metal,$(CHECK_VARIANT)),--spares-def $(SPARES_DEF) --lefs $(CELL_LEFS)) \
	  --power-dir $(CHECKS)/power --out $(CHECKS)/selftest

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------

.PHONY: ci signoff

# Function checks, the flow through global placement with its own checks,
# equivalence of the placed netlist, and the early sign-off on it.
CI_STEPS = ci-function ci-eco-function ci-metal-function $(foreach part,$(PARTS),ci-$(part)-function) check-quiet-lanes \
           side-by-side ci-flow equivalence \
           early check-floorplan

.PHONY: ci-function ci-eco-function ci-metal-function $(foreach part,$(PARTS),ci-$(part)-function)
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ci

# The ECO's and the revision's configurations on their patched copies
ci-eco-function: $(ECO_RTL_DIR)/stamp
	signoff run signoff/$(TOP)-eco.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_eco

ci-metal-function: $(METAL_BUILD)/stamp
	signoff run signoff/$(TOP)-metal.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_metal

# The parts' limits and design descriptions
PART_CONFIG_grade    = $(TOP)_1200mhz
PART_CONFIG_lowpower = $(TOP)-lowpower
PART_CONFIG_compact  = $(TOP)_compact
PART_CONFIG_wide_record = $(TOP)_wide_record
PART_FOLDER_grade    = grade_1200mhz
PART_FOLDER_lowpower = lowpower
PART_FOLDER_compact  = compact
PART_FOLDER_wide_record = wide_record
PARTS_LATEST_FIRST   = wide_record compact grade

# Release 1.6 changes the RTL, so its bench runs as well.
PART_CI_CHECKS       = lock,design$(if $(filter wide_record,$*),$(comma)bench)
comma               := ,

$(foreach part,$(PARTS),ci-$(part)-function): ci-%-function:
	$(MAKE) --no-print-directory $(BUILD)/$(PART_FOLDER_$*)/design.json PART=$*
	signoff run signoff/$(PART_CONFIG_$*).toml --only $(PART_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_$*

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step $$step FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Final DEFs of the released layouts. A rebuild of a release from 1.0 to
# 1.5 that differs from its recorded DEF stops make signoff.
DEF_SHA256_1_0   ?= a918a449fe8dab633e94f632c861471bacdbda70d1522c5ea23af6b9df2e18ae
DEF_SHA256_1_1   ?= 6d03e2b8893904d893398d9f6507b0fc3659bc35c02c8a744e8f36c9075956a4
DEF_SHA256_1_2   ?= 01f4a318ba97aaeb1373b0754614b2918fccbf1fb7d8e3ab2cdcc8f79a9b3698
DEF_SHA256_1_2_1 ?= 08e7eb0953e6c8934d30de74bb9050f097966479a3ce5b264520ed096429931b
DEF_SHA256_1_3   ?= 730513037222bcb58ccdc86334271e3f0ec618d8e133f90ea3bcb84c1d57c593
DEF_SHA256_1_4   ?= 681bbb3f6d1f7e8fe315fb55827090eff19e8213381b6d39c8df4c7229bc2d68
DEF_SHA256_1_5   ?= b9c92195053b25f9c270aa963b3df37020fe4b0af88fb8fba318dd5634631178
GRADE_DEF         = $(FLOW_DIR)/results/asap7/$(TOP)/grade_1200mhz/6_final.def
LOWPOWER_DEF      = $(FLOW_DIR)/results/asap7/$(TOP)/lowpower/6_final.def
COMPACT_DEF       = $(FLOW_DIR)/results/asap7/$(TOP)/compact/6_final.def

.PHONY: check-release-defs
check-release-defs: metal
	@$(MAKE) --no-print-directory grade PART=grade
	@$(MAKE) --no-print-directory lowpower
	@$(MAKE) --no-print-directory compact
	@status=0; \
	for release in "1.0 $(RESULTS)/6_final.def $(DEF_SHA256_1_0)" "1.1 $(ECO_RESULTS)/6_final.def $(DEF_SHA256_1_1)" \
	               "1.2 $(SPARES_RESULTS)/6_final.def $(DEF_SHA256_1_2)" "1.2.1 $(METAL_RESULTS)/6_final.def $(DEF_SHA256_1_2_1)" \
	               "1.3 $(GRADE_DEF) $(DEF_SHA256_1_3)" "1.4 $(LOWPOWER_DEF) $(DEF_SHA256_1_4)" \
	               "1.5 $(COMPACT_DEF) $(DEF_SHA256_1_5)"; do \
	  set -- $$release; \
	  found=$$(sha256sum $$2 | cut -d' ' -f1); \
	  if [ "$$found" = "$$3" ]; then echo "release $$1 DEF PASS: $$found"; \
	  else echo "release $$1 DEF FAIL: $$found, recorded $$3"; status=1; fi; \
	done; exit $$status

# Every level from a clean checkout to GDS: releases 1.0 to 1.5, whose
# final DEFs must equal the recorded ones, then release 1.6, the views of
# releases 1.6 and 1.5 and of the grade, and the pictures. The whole
# sign-off of release 1.6, release 1.5 and the grade runs one after the
# other beside the project's own checks on the three layouts, which have
# cores of their own.
signoff: check-release-defs wide_record views picture layout-picture grade-picture compact-picture \
         compact-density-picture wide_record-picture wide_record-density-picture
	$(MAKE) --no-print-directory -j 2 signoff-configs checks-parts

.PHONY: signoff-configs checks-parts
signoff-configs:
	@status=0; \
	$(foreach part,$(PARTS_LATEST_FIRST),$(PIN) signoff run signoff/$(PART_CONFIG_$(part)).toml -j $(THREADS) \
	  --out $(BUILD)/signoff/$(PART_FOLDER_$(part)) || status=1;) \
	exit $$status

checks-parts:
	@status=0; verdicts=""; \
	for part in $(PARTS_LATEST_FIRST); do \
	  if $(MAKE) --no-print-directory checks CHECK_VARIANT=$$part; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  verdicts="$$verdicts $$part:$$verdict"; \
	done; \
	for entry in $$verdicts; do echo "checks on $${entry%%:*}: $${entry#*:}"; done; exit $$status

# Release 1.4 alone: its layout, views and picture, its whole sign-off and
# the checks on its layout
.PHONY: signoff-1.4
signoff-1.4: lowpower-views lowpower-picture
	$(PIN) signoff run signoff/$(PART_CONFIG_lowpower).toml -j $(THREADS) --out $(BUILD)/signoff/$(PART_FOLDER_lowpower)
	$(MAKE) --no-print-directory checks CHECK_VARIANT=lowpower

# Release 1.2.1 alone: the revision's layout and views, its whole sign-off
# and the checks on its layout
.PHONY: signoff-1.2.1
signoff-1.2.1: metal
	$(MAKE) --no-print-directory release-views
	$(PIN) signoff run signoff/$(TOP)-metal.toml -j $(THREADS) --out $(BUILD)/signoff/metal
	$(MAKE) --no-print-directory checks CHECK_VARIANT=metal

# Release 1.2 alone: the spare cells' layout and views, its whole sign-off
# and the checks on its layout
.PHONY: signoff-1.2
signoff-1.2: spares
	$(MAKE) --no-print-directory release-views VIEWS_RESULTS=$(SPARES_RESULTS) VIEWS=$(BUILD)/views_1_2
	signoff run signoff/$(TOP)-spares.toml -j $(THREADS) --out $(BUILD)/signoff/spares
	$(MAKE) --no-print-directory checks CHECK_VARIANT=spares VIEWS=$(BUILD)/views_1_2

# Release 1.1 alone: the ECO's layout and views, the whole sign-off of
# release 1.0 and of the ECO, and the checks on the ECO's layout
.PHONY: signoff-1.1
signoff-1.1: eco
	$(MAKE) --no-print-directory release-views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS=$(BUILD)/views_1_1
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/full
	signoff run signoff/$(TOP)-eco.toml -j $(THREADS) --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory checks CHECK_VARIANT=eco VIEWS=$(BUILD)/views_1_1

# Release 1.0 alone: its layout, views, whole sign-off and checks
.PHONY: signoff-1.0
signoff-1.0: final
	$(MAKE) --no-print-directory release-views VIEWS_RESULTS=$(RESULTS) VIEWS=$(BUILD)/views_1_0
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory checks VIEWS=$(BUILD)/views_1_0

# Port behaviour of release 1.6 against release 1.2.1
include tests/side_by_side.mk
