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

# DIE_AREA and CORE_AREA, from flow/die_size.tcl on the synthesized netlist
-include $(ICU_BUILD)/flow/die.mk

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
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_rc.tcl

# Stage databases also depend on the content of the project's hooks and
# settings, by the stamps that the Makefile keeps; the layout starts again
# from the first stage whose inputs changed.
STAMPS        = $(ICU_BUILD)/flow/stamps
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb:     $(wildcard $(STAMPS)/floorplan.sha256) $(ICU_BUILD)/flow/die.mk
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(wildcard $(STAMPS)/pdn.sha256)
$(STAGE_RESULTS)/3_3_place_gp.odb:      $(wildcard $(STAMPS)/place.sha256)
$(STAGE_RESULTS)/4_1_cts.odb:           $(wildcard $(STAMPS)/cts.sha256)
$(STAGE_RESULTS)/5_1_grt.odb:           $(wildcard $(STAMPS)/route.sha256)
$(STAGE_RESULTS)/6_1_fill.odb:          $(wildcard $(STAMPS)/final.sha256)
