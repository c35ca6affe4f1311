# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

set aspect_target      1.4
set aspect_tolerance   0.01
set start_target       [expr {[info exists ::env(FLOORPLAN_START)] ? $::env(FLOORPLAN_START) : 0.52}]
set start_tolerance    0.01
set chain_count        8
set chain_spread_most  0.02
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}
set supply_pin_layer   M9

set results {}

proc result {passed text} {
  global results
  lappend results [list $passed $text]
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Design and flow settings
# ----------------------------------------------------------------------------

foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set settings [dict create]
set stream [open $::env(FLOORPLAN_CONFIG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    puts "floorplan FAIL: $name is not set in $::env(FLOORPLAN_CONFIG)"
    exit 1
  }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {![llength $macros] || ![llength $cells]} {
  puts "floorplan FAIL: no macros or no cells in $::env(FLOORPLAN_DEF)"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set die_aspect  [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]

set placed_area 0.0
foreach inst [concat $macros $cells] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}

# The starting utilization counts the synthesized cells and the macros.
set start_area 0.0
set stream [open $::env(FLOORPLAN_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+|fakeram\w*)\s+\S} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "floorplan FAIL: $master_name of the synthesized netlist has no LEF"
      exit 1
    }
    set start_area [expr {$start_area + [area_of $master]}]
  }
}
close $stream
set start  [expr {$start_area / $core_area}]
set placed [expr {$placed_area / $core_area}]

result [expr {abs($die_aspect - $aspect_target) <= $aspect_tolerance * $aspect_target
              && abs($core_aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "outline: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um (%.3f:1), target %.1f:1" \
     $die_width $die_height $die_aspect $core_width $core_height $core_aspect $aspect_target]
result [expr {abs($start - $start_target) <= $start_tolerance}] \
  [format "utilization: %.1f%% at the start (target %.0f%%), %.1f%% placed" \
     [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $placed}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders 0
set nearest 1e9
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
    set gap_x [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
    set gap_y [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
    set nearest [expr {min($nearest, max($gap_x, $gap_y))}]
  }
}
result [expr {$intruders == 0}] \
  [format "keep-outs: %d cells inside the %s x %s um halos of %d macros, nearest cell %.3f um from a macro" \
     $intruders [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y] \
     [llength $macros] [microns $nearest]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set ahb_names {hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata}
set south_names [concat $ahb_names {scan_en scan_in scan_out test_mode core_clk core_rst_n fab_clk fab_rst_n}]

proc expected_side {name} {
  global south_names
  set base [lindex [split $name {[}] 0]
  switch -glob -- $base {
    in_*   { return west }
    surv_* { return east }
    hz_*   { return north }
  }
  if {$base in $south_names} {
    return south
  }
  return ""
}

proc side_of {box} {
  global die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set best 1e12
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

set misplaced {}
set pin_count 0
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      incr pin_count
      if {$layer ni $signal_layers} {
        lappend wrong_layer "$name on $layer"
      }
      set want [expected_side $name]
      set have [side_of $box]
      if {$want ne $have} {
        lappend misplaced "$name [expr {$want eq {} ? {unlisted} : $want}] but $have"
      }
    }
  }
}
result [expr {$pin_count > 0 && ![llength $misplaced]}] \
  [format "pin sides: %d signal pins, %d off their side%s" $pin_count [llength $misplaced] \
     [expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : ""}]]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A macro faces its logic when its pins stand on one edge and most cells on
# its signal nets lie on that side of its centre.
set facing {}
set turned {}
foreach macro $macros {
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set cells_at {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      lassign [$inst getLocation] x y
      lappend cells_at [list [expr {$x + [[$inst getMaster] getWidth] / 2.0 - $centre_x}] \
                             [expr {$y + [[$inst getMaster] getHeight] / 2.0 - $centre_y}]]
    }
  }
  set name [string map {\\ ""} [$macro getName]]
  if {!$pins || ![llength $cells_at]} {
    lappend turned "$name has no connected pins"
    continue
  }
  set pin_x [expr {$pin_x / $pins - $centre_x}]
  set pin_y [expr {$pin_y / $pins - $centre_y}]
  set axis [expr {abs($pin_x) / [$box getDX] > abs($pin_y) / [$box getDY] ? 0 : 1}]
  set sign [expr {[lindex [list $pin_x $pin_y] $axis] > 0 ? 1 : -1}]
  set edge [lindex [expr {$axis ? {south north} : {west east}}] [expr {$sign > 0}]]
  set ahead 0
  foreach position $cells_at {
    if {$sign * [lindex $position $axis] > 0} {
      incr ahead
    }
  }
  set share [expr {double($ahead) / [llength $cells_at]}]
  set text [format "%s %s pins %s, %.0f%% of %d cells on that side" $name [$macro getOrient] $edge \
              [expr {100 * $share}] [llength $cells_at]]
  set pin_edge($name) [list $sign $axis [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set share_of($name) $share
  set text_of($name) $text
}

# A pair of macros that face each other across a pin channel or the record
# column faces its logic too, because the logic reaches the pins through
# that gap. The widest such gap of the plan is the 24 um record column.
set channel [ord::microns_to_dbu 24.5]
foreach name [array names share_of] {
  set text $text_of($name)
  if {$share_of($name) > 0.5} {
    lappend facing $text
    continue
  }
  lassign $pin_edge($name) sign axis x0 x1 y0 y1
  set paired ""
  foreach other [array names pin_edge] {
    if {$other eq $name} continue
    lassign $pin_edge($other) other_sign other_axis ox0 ox1 oy0 oy1
    if {$axis != 0 || $other_axis != 0 || $other_sign != -$sign} continue
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    set gap [expr {$sign > 0 ? $ox0 - $x1 : $x0 - $ox1}]
    if {$gap >= 0 && $gap <= $channel} {
      set paired $other
    }
  }
  if {$paired ne ""} {
    lappend facing "$text, facing $paired across a pin channel"
  } else {
    lappend turned $text
  }
}
result [expr {![llength $turned]}] \
  [format "macro orientation: %d of %d macros face their logic%s" [llength $facing] [llength $macros] \
     [expr {[llength $turned] ? " (not: [join $turned {; }])" : ""}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Whether a net carries the scan_en port, through buffers and inverter
# pairs only. Repair on the routed layout puts inverter pairs into the
# scan_en tree.
proc from_scan_enable {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc chain_successor {net} {
  set frontier [list $net]
  set found {}
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {$pin in {A B} && [string match AND2* $master] &&
                [from_scan_enable [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
        # The output gate, which passes the chain while scan_en is high
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return $found
}

set lengths {}
set chain_problems {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  while {$net ne "NULL"} {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends at $object"
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      dict set chained [$object getName] $chain
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$net eq "NULL"} {
    lappend chain_problems "chain $chain has no net"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
if {[dict size $chained] != $scan_flops} {
  lappend chain_problems "[expr {$scan_flops - [dict size $chained]}] scan flops in no chain"
}
if {$mean == 0 || ($longest - $shortest) > $chain_spread_most * $mean} {
  lappend chain_problems "lengths spread more than [expr {100 * $chain_spread_most}]% of the mean"
}
result [expr {![llength $chain_problems]}] \
  [format "scan chains: %d chains of %s flops, %d of %d scan flops chained%s" $chain_count [join $lengths /] \
     [dict size $chained] $scan_flops \
     [expr {[llength $chain_problems] ? " ([join $chain_problems {, }])" : ""}]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set supply_layers_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $supply_layers_found} {
          lappend supply_layers_found $layer
        }
      }
    }
  }
}
set missing_supply {}
foreach layer $supply_layers {
  if {$layer ni $supply_layers_found} {
    lappend missing_supply $layer
  }
}
set signal_range "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
result [expr {$signal_range eq "[lindex $signal_layers 0]-[lindex $signal_layers end]"
              && ![llength $wrong_layer] && ![llength $missing_supply]}] \
  [format "routing layers: signals %s in the flow settings, supply straps on %s, supply pins on %s%s" \
     $signal_range [join [lsort $supply_layers_found] " "] $supply_pin_layer \
     [expr {[llength $wrong_layer] || [llength $missing_supply] ?
            " (pins off their layers: [llength $wrong_layer]; no supply straps on: $missing_supply)" : ""}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
foreach entry $results {
  lassign $entry passed text
  puts [format "  %s  %s" [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} {
    incr failed
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "floorplan %s: %d of %d checks pass; utilization %.1f%% at the start, %.1f%% placed; chains %s" \
  $verdict [expr {[llength $results] - $failed}] [llength $results] \
  [expr {100 * $start}] [expr {100 * $placed}] [join $lengths /]]
exit [expr {$failed ? 1 : 0}]
