# ----------------------------------------------------------------------------
# check_place.tcl  Placement checks for ci-flow, by laypnr's run record
# ----------------------------------------------------------------------------

# Run as `laypnr --run-record FILE --no-guess`: the run then fails on a
# constraint that matches nothing, and check_run below fails it on an
# unconstrained endpoint or unclocked register, an illegal placement or
# macro, and a supply pin off the grid.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints
check_run -last {placement power_grid clocked timed}
