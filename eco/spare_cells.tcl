# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell groups in the base layers
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_spares_start.odb 5_spares_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

puts "Before the spares"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Mix of a group
# ----------------------------------------------------------------------------

set spare_mix {
  inv    INVx2_ASAP7_75t_R        3
  buf    BUFx2_ASAP7_75t_R        1
  nand2  NAND2x1_ASAP7_75t_R      1
  nor2   NOR2x1_ASAP7_75t_R       1
  aoi21  AOI21x1_ASAP7_75t_R      1
  oai21  OAI21x1_ASAP7_75t_R      1
  xor2   XOR2x1_ASAP7_75t_R       1
  delay  HB4xp67_ASAP7_75t_R      1
  flop   DFFASRHQNx1_ASAP7_75t_R  1
}

# The flop's set input is tied high and every other input low, so that
# the spare flop is held in reset with a known state.
set tie_high_pins {SETN}

source $::env(SPARE_GROUPS)
puts "Spare groups: [llength $spare_groups]"

# ----------------------------------------------------------------------------
# Room at each group
# ----------------------------------------------------------------------------

# Fill cells in a window around each group's position are removed. Every
# start cell is locked, so that legalisation moves only the spares.
set room_x 4000
set room_y 1100
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill $inst
  }
}

set removed 0
foreach inst $fill {
  set cell [$inst getBBox]
  set inside 0
  foreach group $spare_groups {
    lassign $group number x y
    if {[$cell xMax] > $x - $room_x && [$cell xMin] < $x + $room_x &&
        [$cell yMax] > $y - $room_y && [$cell yMin] < $y + $room_y} {
      set inside 1
      break
    }
  }
  if {$inside} {
    dict unset status [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Fill cells removed at the groups: $removed"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

global_route -start_incremental
set added {}
foreach group $spare_groups {
  lassign $group number x y
  set prefix spare_g$number

  set tie_low  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo_0]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tiehi_0]
  set low_net  [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set cells [list $tie_low $tie_high]

  foreach {type master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] in $tie_high_pins} {
          $term connect $high_net
        } else {
          $term connect $low_net
        }
      }
      lappend cells $inst
    }
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend added $inst
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
global_connect
puts "Spare cells added: [llength $added]"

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

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------

# Only the new tie nets need wires. The router may still move neighbouring
# wires where a spare's pins block them.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_spares_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_spares_routed.odb

estimate_parasitics -global_routing
puts "After the spares"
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
