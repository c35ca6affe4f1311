# ----------------------------------------------------------------------------
# wire_estimates.tcl  Router's wire estimates from extraction rules
# ----------------------------------------------------------------------------

# Sourced by flow/parasitics.tcl with platform_dir set. The router's own
# command takes the per-layer resistance and capacitance of every estimate
# from the extraction rules that sign-off extracts with.
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
