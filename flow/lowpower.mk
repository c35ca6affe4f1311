# ----------------------------------------------------------------------------
# lowpower.mk  Layout flow settings of release 1.4
# ----------------------------------------------------------------------------

# Release 1.4 takes the grade's flow at the 1.125 GHz period and changes the
# settings below. Later assignments win.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_1200mhz.mk

export ICU_GRADE = 1125mhz

# Every session sees the SRAM reads as late as silicon may make them.
export LAYER_PARASITICS_FILE      = $(PROJECT_DIR)/flow/lowpower_parasitics.tcl
export LOWPOWER_MACRO_LATE_DERATE ?= 1.5

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL               = $(PROJECT_DIR)/flow/lowpower_cts.tcl
export POST_CTS_TCL              = $(PROJECT_DIR)/flow/lowpower_post_cts.tcl
export LOWPOWER_CTS_MAX_SLEW_PS ?= 60

export GRADE_SLVT_CTS_TARGET_PS = 25
export GRADE_SLVT_BUDGET_UW     = 200

export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/lowpower_eco.tcl
