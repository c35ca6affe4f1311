# ----------------------------------------------------------------------------
# lowpower_post_cts.tcl  Repair and SLVT after the tree of release 1.4
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clock gates
foreach entry $::gated_macro_pins {
  lassign $entry macro_name net_name
  [[$block findInst $macro_name] findITerm clk] connect [$block findNet $net_name]
}
source $::env(PROJECT_DIR)/flow/lowpower_macro_gates.tcl
source $::env(PROJECT_DIR)/flow/post_cts.tcl

set ::env(GRADE_SLVT_STAGE)     cts
set ::env(GRADE_SLVT_TARGET_PS) $::env(GRADE_SLVT_CTS_TARGET_PS)
source $::env(PROJECT_DIR)/flow/grade_slvt.tcl
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
source $::env(PROJECT_DIR)/flow/lowpower_macro_gates.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
