# ----------------------------------------------------------------------------
# grade_eco.tcl  Timing and slew repair on the routed grade
# ----------------------------------------------------------------------------

# Sign-off's extraction read 335 ps on a hold buffer's 67 um net that the
# routed repair, by its own extraction, had left at 313 ps under the 320 ps
# limit. The repair here works to a limit 10% tighter, which holds in this
# session only and not in the constraint files.
set_max_transition 288 [current_design]
source $::env(PROJECT_DIR)/flow/eco.tcl
