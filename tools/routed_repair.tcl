# ----------------------------------------------------------------------------
# routed_repair.tcl  Router's timing repair on a routed database
# ----------------------------------------------------------------------------

# Sourced by flow/eco.tcl with rules and hold_margin set. Each round
# extracts, repairs setup and hold, routes the changed nets and extracts
# again, and a round that makes timing worse is undone.
repair_routed_timing \
  -rounds 3 \
  -setup_margin 0 \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]
