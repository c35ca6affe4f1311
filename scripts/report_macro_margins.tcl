# ----------------------------------------------------------------------------
# report_macro_margins.tcl  Read and write margins at the SRAM macros
# ----------------------------------------------------------------------------

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_ODB)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
read_spef $::env(MARGIN_SPEF)

set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != $::env(MARGIN_MACROS)} {
  error "expected $::env(MARGIN_MACROS) SRAM macros, found [llength $macros]"
}

# Slack in the library unit, ps
proc worst {paths} {
  if {[llength $paths] == 0} {
    error "no path"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Read data, setup at the slow corner; inputs, hold at the fast corner
if {$::env(MARGIN_CORNER) eq "slow"} {
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  lassign [worst [find_timing_paths -through $outputs -path_delay max -sort_by_slack]] slack from to
  puts [format "macro-margin read setup %.1f ps from %s to %s" $slack $from $to]
} else {
  set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  lassign [worst [find_timing_paths -to $inputs -path_delay min -sort_by_slack]] slack from to
  puts [format "macro-margin input hold %.1f ps from %s to %s" $slack $from $to]
}
