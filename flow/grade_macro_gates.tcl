# ----------------------------------------------------------------------------
# grade_macro_gates.tcl  SRAM clock gates beside the macro clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each macro's gate drives its clock pin alone, so it takes the strongest
# gate in SLVT and stands in the first free sites outside the macro's halo,
# on the edge that holds the pin. The pin is found from the placed macro,
# so a mirrored macro gets its gate on its own pin edge, not inside it.
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_MASTER)]
set gate_width  [$gate_master getWidth]
set halo        [ord::microns_to_dbu 1.08]
set step        [ord::microns_to_dbu 0.054]

proc overlaps_any {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin  [$macro findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$macro getName]: clock pin not driven by a clock gate"
  }

  # Pin edge of the placed macro
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$macro getBBox]
  set west  [expr {$pin_x - [$outline xMin]}]
  set east  [expr {[$outline xMax] - $pin_x}]
  if {$west <= $east} {
    set x     [expr {[$outline xMin] - $halo - $gate_width}]
    set sense -1
  } else {
    set x     [expr {[$outline xMax] + $halo}]
    set sense 1
  }

  # First free row sites at the pin's height
  set origin [[$block getCoreArea] xMin]
  set x [expr {$origin + (($x - $origin) / $step) * $step}]
  set tries 0
  while {1} {
    set row [row_at $x [expr {$x + $gate_width}] $pin_y]
    if {$row ne ""} {
      set row_box [$row getBBox]
      if {![overlaps_any $x [$row_box yMin] [expr {$x + $gate_width}] [$row_box yMax]]} {
        break
      }
    }
    set x [expr {$x + $sense * $step}]
    if {[incr tries] > 2000} {
      error "[$macro getName]: no free sites beside the clock pin"
    }
  }

  $gate swapMaster $gate_master
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  set distance [expr {abs($x + $gate_width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
  puts "[$gate getName]: [$macro getOrient] macro, gate at [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]], [ord::dbu_to_microns $distance] um from the pin"
}
