# ----------------------------------------------------------------------------
# report_power.tcl  Power of the placed design from one window's activity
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

# Every pin of a net carries the net's activity in each file, so a window's
# file replaces all of the previous window's activity. Outputs left open
# have no net and take their activity from their inputs.
set scene [sta::cmd_scene]
foreach window $::env(POWER_WINDOWS) {
  puts "POWER WINDOW $window"
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$window.saif
  report_activity_annotation -report_unannotated
  report_power -digits 6

  # Instance power, for the windows whose lane power is reported
  if {[lsearch -exact $::env(POWER_INSTANCE_WINDOWS) $window] >= 0} {
    set table [open $::env(POWER_DIR)/${window}_instances.tsv w]
    foreach cell [get_cells *] {
      lassign [sta::instance_power $cell $scene] internal switching leakage
      puts $table "[get_full_name $cell]\t$internal\t$switching\t$leakage"
    }
    close $table
  }
}
