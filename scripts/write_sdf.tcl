# ----------------------------------------------------------------------------
# write_sdf.tcl  Delays of a routed layout at the slow corner
# ----------------------------------------------------------------------------

define_corners slow
foreach lib $::env(SDF_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(SDF_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
read_spef $::env(SDF_SPEF)

# The delays are the slow corner's without the derates for variation, so
# that the simulation sees the nominal delays of that corner.
unset_timing_derate

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mean clock arrival at the registers of each clock, which the port budgets
# take as their reference, and the clock that launches each input port
foreach clock [all_clocks] {
  puts "CLOCK ARRIVAL [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
foreach port [all_inputs] {
  set clock none
  set paths {}
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    set paths [find_timing_paths -from $port -path_delay max]
  }
  if {[llength $paths]} {
    set start [get_property [lindex $paths 0] startpoint_clock]
    if {$start ne ""} {
      set clock [get_name $start]
    }
  }
  puts "PORT CLOCK [get_full_name $port] $clock"
}

# Arcs from set and reset pins and from pins held by case analysis get
# their delays as well, so that none stays at zero.
write_sdf -corner slow -digits 3 -compute_unused_arcs $::env(SDF_OUT)
puts "SDF WRITTEN $::env(SDF_OUT)"
