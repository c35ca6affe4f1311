# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed design
# ----------------------------------------------------------------------------

# Runs on the routed database ahead of the fill cells. Setup and hold are
# read from extracted parasitics at both corners, and each round of repair
# is routed and extracted again; a round that makes timing worse is undone.
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The hold margin of the repairs before routing, which this stage does not
# inherit from the flow's settings
set hold_margin 10

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min

repair_routed_timing \
  -rounds 3 \
  -setup_margin 0 \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
