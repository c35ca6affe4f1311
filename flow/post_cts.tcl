# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clock pins, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own at the pin: a copy of the
# nearest leaf buffer of the ungated register tree, on that buffer's input
# net, so the SRAM sees about the latency of the flops around it.
proc ungated_leaf {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set flops 0
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  set net [[$inst getFirstInput] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver getFirstInput]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL"}]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match BUF* $master] || [string match INV* $master]) && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name net_name
  set pin [[$block findInst $macro_name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $pin_x) + abs([$leaf_box yMin] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_sram_buffer_$count]
  set net [odb::dbNet_create $block clock_sram_$count]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect [[$nearest getFirstInput] getNet]
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "SRAM clock pins on the register tree: $count"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(ICU_SDC)
source $::env(LAYER_PARASITICS_FILE)

# The repairs see the scan and test nets too. With scan_en and test_mode
# held by case analysis, the test enables of the lanes' clock gates kept
# edges of 406 ps, over the 320 ps limit that sign-off checks in both modes.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The delay cells, which the platform bars with the other small cells, are
# freed for hold repair in front of the SRAM inputs.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
