# ----------------------------------------------------------------------------
# report_late_paths.tcl  Failing setup paths of a routed layout by group
# ----------------------------------------------------------------------------

define_corners slow
foreach lib $::env(LATE_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(LATE_ODB)
set ::clock_tree_built 1
read_sdc $::env(LATE_SDC)
read_spef $::env(LATE_SPEF)

report_worst_slack -max
report_tns

# Endpoints by register family
# Bit indices, lane and context numbers are folded, so that each family
# of registers shows once with its count and worst slack.
proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_.*} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "failing endpoints: [llength $paths]"
set groups [dict create]
foreach path $paths {
  set key "[family [get_full_name [get_property $path startpoint]]] -> [family [get_full_name [get_property $path endpoint]]]"
  set slack [expr {[get_property $path slack]}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
dict for {key value} $groups {
  puts [format "late-paths %5d %8.1f  %s" {*}$value $key]
}

# Threshold voltages
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]] &&
      [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
puts "late-paths vt: RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL]"

# SLVT trial
# With LATE_SLVT_TARGET_PS set, the grade's purchase step runs on the layout
# as it stands, to show what threshold voltage alone can gain, within the
# budget of LATE_SLVT_BUDGET_UW.
if {[info exists ::env(LATE_SLVT_TARGET_PS)]} {
  set ::env(GRADE_SLVT) purchase
  set ::env(GRADE_SLVT_STAGE) trial
  set ::env(GRADE_SLVT_TARGET_PS) $::env(LATE_SLVT_TARGET_PS)
  set ::env(GRADE_SLVT_BUDGET_UW) $::env(LATE_SLVT_BUDGET_UW)
  set ::env(REPORTS_DIR) $::env(LATE_OUT)
  set ::env(RESULTS_DIR) $::env(LATE_OUT)/trial
  source [file dirname [info script]]/../flow/grade_slvt.tcl
}
