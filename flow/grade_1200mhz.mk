# ----------------------------------------------------------------------------
# grade_1200mhz.mk  Layout flow settings of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# The grade takes every setting of the 1.125 GHz flow and changes those
# below. Later assignments win, since the flow reads its variables after
# this file. The 1.125 GHz flow's stage inputs also restart the grade.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export ICU_GRADE     = 1200mhz
export FLOW_VARIANT ?= grade_1200mhz_base
export ICU_GRADE_DIR = $(ICU_BUILD)/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(wildcard $(ICU_BUILD)/metal/rtl/*.sv)
export SYNTH_NETLIST_FILES = $(ICU_GRADE_DIR)/synth/arlberg_icu.v

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# SLVT cells stay loaded for the macro clock gates and for the purchase of
# SLVT on late paths, and no stock step may choose them.
GRADE_SLVT ?= purchase
ifneq ($(GRADE_SLVT),stock)
override export DONT_USE_CELLS += *_ASAP7_75t_SL
endif
export GRADE_SLVT

# ----------------------------------------------------------------------------
# Placement, clock tree and repair
# ----------------------------------------------------------------------------

# Each SRAM's clock gate: the strongest ICG, in SLVT, beside the macro's pin
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/grade_macro_gates.tcl
export SRAM_GATE_MASTER             = ICGx8DC_ASAP7_75t_SL
export POST_CTS_TCL                 = $(PROJECT_DIR)/flow/grade_post_cts.tcl

export PRE_FILLCELL_TCL             = $(PROJECT_DIR)/flow/grade_eco.tcl

# SLVT after the tree: the slack to reach before routing, and the most
# leakage at the slow corner that the purchase may add
export GRADE_SLVT_CTS_TARGET_PS     = 25
export GRADE_SLVT_BUDGET_UW         = 200

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

GRADE_STAMPS  = $(ICU_BUILD)/flow/stamps/$(FLOW_VARIANT)
GRADE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(GRADE_RESULTS)/2_1_floorplan.odb:        $(wildcard $(GRADE_STAMPS)/floorplan.sha256)
$(GRADE_RESULTS)/2_4_floorplan_pdn.odb:    $(wildcard $(GRADE_STAMPS)/pdn.sha256)
$(GRADE_RESULTS)/3_1_place_gp_skip_io.odb: $(wildcard $(GRADE_STAMPS)/place.sha256)
$(GRADE_RESULTS)/4_1_cts.odb:              $(wildcard $(GRADE_STAMPS)/cts.sha256)
$(GRADE_RESULTS)/5_1_grt.odb:              $(wildcard $(GRADE_STAMPS)/route.sha256)
$(GRADE_RESULTS)/5_3_fillcell.odb:         $(wildcard $(GRADE_STAMPS)/eco.sha256)
$(GRADE_RESULTS)/6_1_fill.odb:             $(wildcard $(GRADE_STAMPS)/final.sha256)
