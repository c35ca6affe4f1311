# ----------------------------------------------------------------------------
# macro_clock_gates.tcl  Clock gates in front of the SRAM macros
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The strongest gate of the library, in SLVT, so that its delay into the
# macro's clock pin stays below one tree level's
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set tie_master  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Room beside each macro's clock pin
# ----------------------------------------------------------------------------

# Fill cells within a few rows of the pin make room for the gate and its
# tie cell. Every other cell is locked, so that legalisation moves only the
# new ones.
set room_x 8000
set room_y 2200
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set removed 0
foreach macro $macros {
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $pin_x - $room_x && [$cell xMin] < $pin_x + $room_x &&
        [$cell yMax] > $pin_y - $room_y && [$cell yMin] < $pin_y + $room_y} {
      dict unset status [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Fill cells removed beside the clock pins: $removed"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# The gate takes the macro's old clock net, which the macro's own clock
# buffer drives, and passes it to the macro on a new net. Its enable is the
# net on the macro's ce_in, and its test enable is tied low. The macro's
# clock buffer moves one level up the tree, onto the input net of the tree
# buffer that fed it, so that the gate's delay is made up and the macro is
# clocked no later than before.
global_route -start_incremental
set touched {}
set added {}
foreach macro $macros {
  set prefix [regsub {\.u_macro$} [$macro getName] ""]
  set clock_pin [$macro findITerm clk]
  set clock_net [$clock_pin getNet]
  set enable_net [[$macro findITerm ce_in] getNet]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set gate [odb::dbInst_create $block $gate_master $prefix.u_clock_gate.u_cell]
  set tie  [odb::dbInst_create $block $tie_master $prefix.u_clock_gate.test_enable_tie]
  set gated_net [odb::dbNet_create $block $prefix.macro_clock]
  set tie_net   [odb::dbNet_create $block $prefix.u_clock_gate.test_enable]
  $gated_net setSigType CLOCK

  set buffer_input [[[$clock_net getFirstOutput] getInst] getFirstInput]
  set leaf_net [$buffer_input getNet]
  set tree_net [[[[$leaf_net getFirstOutput] getInst] getFirstInput] getNet]
  $buffer_input disconnect
  $buffer_input connect $tree_net
  lappend touched $leaf_net $tree_net

  $clock_pin disconnect
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $tie_net
  [$tie findITerm L] connect $tie_net
  [$gate findITerm GCLK] connect $gated_net
  $clock_pin connect $gated_net

  $gate setLocation [expr {$pin_x - [$gate_master getWidth]}] $pin_y
  $tie setLocation [expr {$pin_x - [$gate_master getWidth] - [$tie_master getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  lappend added $gate $tie
  lappend touched $clock_net $enable_net
  puts "[$gate getName]: clock [$clock_net getName] from [$tree_net getName], enable [$enable_net getName]"
}
global_connect

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose
foreach inst $added {
  puts "placed [$inst getName] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The enable, clock and tree nets gain or lose a pin, so their wires are
# removed and routed again with the new nets. Every other wire stays.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_gates_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_eco_gates.odb

estimate_parasitics -global_routing
puts "After the gates"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Cells that the repair adds take the prefix eco_, so that the ECO's
# sign-off can tell them from the cells of the start layout.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_margin 10
source $::env(ROUTED_REPAIR_HOOK)

set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    $inst rename eco_[$inst getName]
    incr repair_cells
  }
}
puts "Cells added by the repair: $repair_cells"

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
