# ----------------------------------------------------------------------------
# lowpower_eco.tcl  Routed repair of release 1.4
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/grade_eco.tcl
source $::env(PROJECT_DIR)/flow/lowpower_macro_gates.tcl
