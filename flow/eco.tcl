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

source $::env(ROUTED_REPAIR_HOOK)

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
