# ----------------------------------------------------------------------------
# lowpower_parasitics.tcl  Wire estimates and macro read margin of release 1.4
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/parasitics.tcl

# Macro read margin
# The SRAM views are typical, and silicon may read near 310 ps against their
# 218 ps. Every repair of release 1.4 sees the reads 1.5 times as late as
# the views give, so that the layout keeps release 1.2.1's read margin of
# about 86 ps at sign-off (section 9.7 asks 100 ps).
if {[llength [info commands get_lib_cells]] && [llength [get_lib_cells -quiet */fakeram*]]} {
  set_timing_derate -late -cell_delay $::env(LOWPOWER_MACRO_LATE_DERATE) [get_lib_cells */fakeram*]
}
