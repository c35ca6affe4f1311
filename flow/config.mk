# ----------------------------------------------------------------------------
# config.mk  Layout flow settings for arlberg_icu on ASAP7
# ----------------------------------------------------------------------------

export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ICU_BUILD      ?= $(PROJECT_DIR)/build
export THREADS        ?= 8

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = arlberg_icu
export DESIGN_NICKNAME = arlberg_icu
export PLATFORM        = asap7

# Every stage estimates wires from the extraction rules, as sign-off extracts
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl
export FLOW_VARIANT    = base
export WORK_HOME       = $(ICU_BUILD)/flow
export OPENROAD_EXE    = $(LAYOUT_EXE)
export NUM_CORES       = $(THREADS)

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

MACRO_NAMES            = fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LEFS             = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
MACRO_LIBS             = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform file is read after this one and would replace the list, so it
# is set with override. DFFHQx4 and the other flops without a scan twin stay
# out, as in synthesis.
override export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* \
                                 SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SYNTH_NETLIST_FILES = $(ICU_BUILD)/synth/arlberg_icu.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc

# The tree hook sources the SDC again, and SDC_FILE is unset by then.
export ICU_SDC             = $(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze (specification, section on the floorplan): a
# 1.4:1 core that held the freeze's cells and macros at 52%, with margins of
# 8 rows and 56 sites. A later netlist never moves the die.
export DIE_AREA        = 0 0 215.082 153.630
export CORE_AREA       = 3.024 2.160 212.058 151.470

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pdn_pads.tcl

export MIN_ROUTING_LAYER     = M1
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Close to the utilization, so that the cells spread over the free area; at
# 0.62 they gathered in the middle and M4 overflowed there after the tree.
export PLACE_DENSITY          = 0.52
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/global_route.tcl

# ECO stage on the routed database, ahead of the fill cells
export PRE_FILLCELL_TCL       = $(PROJECT_DIR)/flow/eco.tcl
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_rc.tcl

# Stage databases also depend on the content of the project's hooks and
# settings, by the stamps that the Makefile keeps; the layout starts again
# from the first stage whose inputs changed.
STAMPS        = $(ICU_BUILD)/flow/stamps
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb:     $(wildcard $(STAMPS)/floorplan.sha256)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(wildcard $(STAMPS)/pdn.sha256)
$(STAGE_RESULTS)/3_3_place_gp.odb:      $(wildcard $(STAMPS)/place.sha256)
$(STAGE_RESULTS)/4_1_cts.odb:           $(wildcard $(STAMPS)/cts.sha256)
$(STAGE_RESULTS)/5_1_grt.odb:           $(wildcard $(STAMPS)/route.sha256)
$(STAGE_RESULTS)/5_3_fillcell.odb:      $(wildcard $(STAMPS)/eco.sha256)
$(STAGE_RESULTS)/6_1_fill.odb:          $(wildcard $(STAMPS)/final.sha256)
