# ----------------------------------------------------------------------------
# report_macro_clocks.tcl  Clock arrival at each SRAM macro
# ----------------------------------------------------------------------------

foreach lib $::env(MACRO_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_CLOCK_ODB)
read_spef $::env(MACRO_CLOCK_SPEF)
read_sdc $::env(MACRO_CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrival of the rising edge at each macro's clock pin, read from the
# capture side of the hold path into its ce_in, in picoseconds
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set macro [get_full_name $cell]
  # The report's body is evaluated outside this loop's scope, so the pin
  # is passed in a global.
  set ::enable [get_pins -of_objects $cell -filter "name == ce_in"]
  sta::with_output_to_variable report {
    report_checks -path_delay min -to $::enable -format full_clock_expanded -digits 1
  }
  set pin "[string map {\\ {}} $macro]/clk"
  set arrival ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*\S+\s+(\S+)\s+\S\s+(\S+)} $line -> time name] && $name eq $pin} {
      set arrival $time
    }
  }
  if {$arrival eq ""} {
    error "no clock arrival found for $macro"
  }
  puts "macro-clock $macro $arrival"
}
