# ----------------------------------------------------------------------------
# depth_bias_reset.tcl  Metal-only revision: DEPTH_BIAS reset and ID
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_start.odb 5_metal_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

puts "Before the revision"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Every pin that the revision moves is checked against the net it had in
# release 1.2, so that the script stops on any other layout.
proc pin {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    error "no pin $name"
  }
  return $term
}

proc expect {name net_name} {
  set net [[pin $name] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "$name is not on $net_name"
  }
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The nearest unused spare of a type to a point, freed from its tie net.
# Its don't-touch mark is lifted for the edit and set again at the end.
proc take_spare {type x y} {
  global used touched
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\\d+_${type}_\\d+\$" $name] || [dict exists $used $name]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $type left"
  }
  dict set used [$best getName] $best_distance
  $best setDoNotTouch 0
  foreach term [$best getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net setDoNotTouch 0
    lappend touched $net
    $term disconnect
  }
  puts [format "%-24s %6.2f um from (%.2f, %.2f)" [$best getName] [expr {$best_distance / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $best
}

proc centre {names} {
  set x 0
  set y 0
  foreach name $names {
    set box [[[pin $name] getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc join_pin {name net} {
  global touched
  set term [pin $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $term disconnect
  }
  $term connect $net
  lappend touched $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

set used {}
set touched {}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Depth bias write: inverters on hwdata[0] and hwdata[2]
# ----------------------------------------------------------------------------

# Bits 0 and 2 of DEPTH_BIAS are fab_settings[3] and [5]. Each takes its
# write data on the A1 pin of the AO32 before its D pin.
foreach {bit cone data_net} {
  0 _083167_ net405
  2 _083169_ net413
} {
  expect $cone/A1 $data_net
  lassign [centre [list $cone/A1]] x y
  set inverter [take_spare inv $x $y]
  join_pin [$inverter getName]/A [net $data_net]
  set inverted [new_net metal_depth_bias_write_$bit]
  join_pin [$inverter getName]/Y $inverted
  join_pin $cone/A1 $inverted
}

# ----------------------------------------------------------------------------
# Depth bias readback from QN
# ----------------------------------------------------------------------------

# The read multiplexer took the true value from the inverter after QN, and
# now takes QN, which holds the true value once the bit is held inverted.
foreach {mux_pin old_net qn_net} {
  _061476_/A1 _014832_ _000296_
  _061483_/B1 _014834_ _000298_
} {
  expect $mux_pin $old_net
  join_pin $mux_pin [net $qn_net]
}

# ----------------------------------------------------------------------------
# Core's copy into the draw table
# ----------------------------------------------------------------------------

# settings[3] and [5] feed the draw_settings bits of the four slots through
# the inverter after QN. A spare inverter after it restores the true value.
foreach {bit value_net} {
  3 _022024_
  5 _022025_
} {
  set loads {}
  foreach slot {0 1 2 3} {
    set name "u_draw_table.g_slot\[$slot\].draw_settings\[$bit\]\$_DFF_P_/D"
    expect $name $value_net
    lappend loads $name
  }
  lassign [centre $loads] x y
  set inverter [take_spare inv $x $y]
  join_pin [$inverter getName]/A [net $value_net]
  set restored [new_net metal_draw_settings_$bit]
  join_pin [$inverter getName]/Y $restored
  foreach name $loads {
    join_pin $name $restored
  }
}

# ----------------------------------------------------------------------------
# ID bits 1:0
# ----------------------------------------------------------------------------

# A register read of word 0 (select[1:0] = 0 with select_register set and
# select_counter clear) clears bit 0 and sets bit 1 of the read data.
# _014826_ and _014827_ carry select[0] and select[1], and _025014_ the
# register-read qualifier. The data terms enter each read_data flop's AO32
# on A1.
expect _083394_/A1 _038591_
expect _083363_/A1 _038595_
expect _070055_/Y _025014_
expect _060030_/Y _014826_
expect _060031_/Y _014827_

lassign [centre {_083394_/A1 _083363_/A1}] x y
set decode [take_spare nor2 $x $y]
set word_zero [new_net metal_id_word_zero]
join_pin [$decode getName]/A [net _014826_]
join_pin [$decode getName]/B [net _014827_]
join_pin [$decode getName]/Y $word_zero

# Bit 0: data & ~(word_zero & register read)
lassign [centre {_083394_/A1}] x y
set invert_0 [take_spare inv $x $y]
set clear_0  [take_spare aoi21 $x $y]
set data_0_inverted [new_net metal_id_bit_0_inverted]
set data_0 [new_net metal_id_bit_0]
join_pin [$invert_0 getName]/A [net _038591_]
join_pin [$invert_0 getName]/Y $data_0_inverted
join_pin [$clear_0 getName]/A1 $word_zero
join_pin [$clear_0 getName]/A2 [net _025014_]
join_pin [$clear_0 getName]/B $data_0_inverted
join_pin [$clear_0 getName]/Y $data_0
join_pin _083394_/A1 $data_0

# Bit 1: data | (word_zero & register read)
lassign [centre {_083363_/A1}] x y
set set_1    [take_spare aoi21 $x $y]
set invert_1 [take_spare inv $x $y]
set data_1_inverted [new_net metal_id_bit_1_inverted]
set data_1 [new_net metal_id_bit_1]
join_pin [$set_1 getName]/A1 $word_zero
join_pin [$set_1 getName]/A2 [net _025014_]
join_pin [$set_1 getName]/B [net _038595_]
join_pin [$set_1 getName]/Y $data_1_inverted
join_pin [$invert_1 getName]/A $data_1_inverted
join_pin [$invert_1 getName]/Y $data_1
join_pin _083363_/A1 $data_1

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net that gained or lost a pin is routed again, the spares' tie nets
# included. No cell moves, and fill stays as it is.
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "Spares used: [dict size $used]"
puts "Nets routed again: [llength $rerouted]"
foreach name $rerouted {
  puts "  $name"
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -verbose 1

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -global_routing
puts "After the revision"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
