# ----------------------------------------------------------------------------
# trace_macro_clock.tcl  Clock path of one SRAM macro, stage by stage
# ----------------------------------------------------------------------------

foreach lib $::env(MACRO_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_CLOCK_ODB)
read_spef $::env(MACRO_CLOCK_SPEF)
read_sdc $::env(MACRO_CLOCK_SDC)
set_propagated_clock [all_clocks]

# The capture side of the hold check into ce_in is the macro's clock path.
set ::enable [get_pins $::env(MACRO_CLOCK_MACRO)/ce_in]
report_checks -path_delay min -to $::enable -format full_clock_expanded -fields {cap slew fanout} -digits 1
