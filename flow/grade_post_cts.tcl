# ----------------------------------------------------------------------------
# grade_post_cts.tcl  Repair after the tree, then SLVT on late paths
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/post_cts.tcl

set ::env(GRADE_SLVT_STAGE)     cts
set ::env(GRADE_SLVT_TARGET_PS) $::env(GRADE_SLVT_CTS_TARGET_PS)
source $::env(PROJECT_DIR)/flow/grade_slvt.tcl
detailed_placement
