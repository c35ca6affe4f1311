# ----------------------------------------------------------------------------
# report_power_units.tcl  Power of every instance for each window
# ----------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Each window's file replaces the previous window's activity on every pin,
# as in the power check.
set scene [sta::cmd_scene]
set cells [get_cells *]
foreach window $::env(POWER_WINDOWS) {
  puts "POWER WINDOW $window"
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$window.saif
  report_power -digits 6

  set table [open $::env(POWER_TABLES)/${window}_instances.tsv w]
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $table "[get_full_name $cell]\t$internal\t$switching\t$leakage"
  }
  close $table
  puts "INSTANCES [llength $cells]"
}
