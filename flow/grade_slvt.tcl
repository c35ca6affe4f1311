# ----------------------------------------------------------------------------
# grade_slvt.tcl  SLVT cells bought on late paths
# ----------------------------------------------------------------------------

# Sourced after a repair with timing loaded. Each round takes the worst
# path to every endpoint under the target slack and moves the slowest stage
# of each path that is not SLVT yet to its SLVT twin of the same size and
# footprint. The leakage that each move adds is read from the timer at the
# slow corner, and buying ends at the target slack or at the move that
# reaches the budget.
if {$::env(GRADE_SLVT) eq "stock"} {
  return
}

set slvt_target   [expr {$::env(GRADE_SLVT_TARGET_PS)}]
set slvt_budget   [expr {$::env(GRADE_SLVT_BUDGET_UW) * 1e-6}]
set slvt_paths    2000
set slvt_rounds   60
set slvt_spent    0.0
set slvt_bought   0
set slvt_log      $::env(REPORTS_DIR)/slvt_[file rootname [file tail $::env(RESULTS_DIR)]]_$::env(GRADE_SLVT_STAGE).tsv

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $twin
}

proc leakage_of {cell} {
  lindex [sta::instance_power $cell [sta::find_corner slow]] 2
}

set channel [open $slvt_log w]
puts $channel "round\tinstance\tfrom\tto\tstage_ps\tslack_ps\tleakage_nw"
puts "SLVT purchase: target $slvt_target ps, budget $::env(GRADE_SLVT_BUDGET_UW) uW"
report_worst_slack -max

for {set round 1} {$round <= $slvt_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $slvt_paths \
               -endpoint_path_count 1 -slack_max $slvt_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }

  # Slowest stage of each path that can still move
  set moves [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set previous ""
    set best ""
    set best_delay 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay && ![dict exists $moves $name]} {
          set inst [[ord::get_db_block] findInst $name]
          if {$inst ne "NULL" && [slvt_twin [$inst getMaster]] ne ""} {
            set best $name
            set best_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set moves $best [list $best_delay $slack]
    }
  }
  if {[dict size $moves] == 0} {
    break
  }

  set moved 0
  foreach name [dict keys $moves] {
    if {$slvt_spent >= $slvt_budget} {
      break
    }
    lassign [dict get $moves $name] delay slack
    set inst [[ord::get_db_block] findInst $name]
    set cell [get_cells $name]
    set from [[$inst getMaster] getName]
    set before [leakage_of $cell]
    $inst swapMaster [slvt_twin [$inst getMaster]]
    set added [expr {[leakage_of $cell] - $before}]
    set slvt_spent [expr {$slvt_spent + $added}]
    incr slvt_bought
    incr moved
    puts $channel [format "%d\t%s\t%s\t%s\t%.1f\t%.1f\t%.3f" $round $name $from \
      [[$inst getMaster] getName] $delay $slack [expr {$added * 1e9}]]
  }
  puts [format "SLVT round %d: %d cells, %d in all, %.1f uW, worst slack %.1f ps" \
    $round $moved $slvt_bought [expr {$slvt_spent * 1e6}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$slvt_spent >= $slvt_budget} {
    puts "SLVT purchase: budget reached"
    break
  }
}
close $channel

puts [format "SLVT purchase: %d cells, %.1f uW of leakage at the slow corner" $slvt_bought [expr {$slvt_spent * 1e6}]]
report_worst_slack -max
report_tns
