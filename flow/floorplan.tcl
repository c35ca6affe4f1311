# ----------------------------------------------------------------------------
# floorplan.tcl  Macro placement, keep-outs, M7 reservation and pins
# ----------------------------------------------------------------------------

# The stock floorplan step repairs timing after this script, with VT swaps,
# and sets no dont-use list of its own, so SLVT would enter there.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  ord::microns_to_dbu $value
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# An inclusive placement region for the instances whose names match
proc region_of {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "Region $name: [llength [$group getInsts]] cells"
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set core_y0     [ord::dbu_to_microns [$core yMin]]
set core_x1     [ord::dbu_to_microns [$core xMax]]
set core_y1     [ord::dbu_to_microns [$core yMax]]
set die_x1      [ord::dbu_to_microns [$die xMax]]
set die_y1      [ord::dbu_to_microns [$die yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Record buffer, west
# ----------------------------------------------------------------------------

set record_width  16.72
set record_height 84.0
set record_column 24.0
set record_y      [expr {$core_y1 - $record_height}]
set record_east   [expr {$core_x0 + 3 * $record_width + $record_column}]
set wide_records  [instances_of fakeram7_256x256]

if {[llength $wide_records] == 0} {
  # Macro 0 and macro 1 face each other across the parser and draw-table
  # column; macro 2 stands back to back with macro 1 and faces the issue
  # unit. Every fakeram has its pins on its west edge in R0.
  lassign [instances_of fakeram_256x128] record_0 record_1 record_2

  place_fixed $record_0 $core_x0 $record_y MY
  place_fixed $record_1 [expr {$core_x0 + $record_width + $record_column}] $record_y R0
  place_fixed $record_2 [expr {$core_x0 + 2 * $record_width + $record_column}] $record_y MY

  set row_east $record_east
} else {
  # Rows 0 and 1 in the wide macro, which faces the lanes so that 256 bits
  # of the broadcast leave its pin edge directly; row 2's macro stands at
  # the west edge and faces a narrower column. The row keeps its east limit,
  # so the pyramid and the pins stay where they were, and the channel in
  # front of the wide macro takes what the column gives up.
  set wide_width  33.25
  set wide_column 12.0
  set wide_x      [expr {$core_x0 + $record_width + $wide_column}]

  place_fixed [instances_of fakeram_256x128] $core_x0 $record_y MY
  place_fixed [lindex $wide_records 0] $wide_x $record_y MY

  set row_east [expr {$wide_x + $wide_width}]

  # The write pins of both record macros pulled the input register and the
  # skid away from their pins, up to 127 um, which loaded the fetch unit
  # with the long wires, and the held row went west of the wide macro, so
  # that its 128 outputs crossed it on M6. Each is held in a region: the
  # input registers beside the in_* pins, the held row beside the wide
  # macro's row 0 write pins.
  region_of input_registers [list $core_x0 10.0 [expr {$core_x0 + 12.0}] 48.0] \
    {^u_input\.(beat_data|skid_data|beat_valid|skid_valid|ready_q|u_beat_gate|u_skid_gate)}
  region_of held_row [list [expr {$row_east + 1.08}] [expr {$record_y + 38.0}] \
    [expr {$row_east + 10.0}] [expr {$record_y + 60.0}]] {^u_record_buffer\.(held_row|u_held_gate)}

  # Lane and draw-table cells placed in the column talk to the lanes over
  # the wide macro, where only M6 crosses and where row 2's read bits cross
  # too, and M6 overflowed at the macro's west edge. Global placement leaves
  # the column to the cells that repair adds at the 256x128 macro's pins.
  create_blockage -region [list [expr {$core_x0 + $record_width}] $record_y $wide_x $core_y1] -soft
}

# The wires of the record column and of the east macro's pins turn east at
# the macro row's south-east corner, where the global route overflowed by a
# track or two. No cell stands in a 4 um square there.
set corner_size 4.0
create_blockage -region [list $row_east [expr {$record_y - $corner_size}] \
  [expr {$row_east + $corner_size}] $record_y] -soft

# ----------------------------------------------------------------------------
# Hi-Z pyramid, north
# ----------------------------------------------------------------------------

# Two mirrored pairs, each facing a shared pin channel, with the hz_* pins
# between the pairs.
set bank_width    8.36
set bank_height   42.0
set bank_channel  8.0
set bank_gap      14.0
set bank_y        [expr {$core_y1 - $bank_height}]
set pyramid_width [expr {4 * $bank_width + 2 * $bank_channel + $bank_gap}]
set pyramid_x     [expr {max($record_east + 12.0, $core_x0 + 0.55 * $core_width - $pyramid_width / 2)}]
lassign [instances_of fakeram7_256x32] bank_0 bank_1 bank_2 bank_3

set pair_width [expr {2 * $bank_width + $bank_channel}]
foreach {west east} [list $bank_0 $bank_1 $bank_2 $bank_3] pair_x [list $pyramid_x [expr {$pyramid_x + $pair_width + $bank_gap}]] {
  place_fixed $west $pair_x $bank_y MY
  place_fixed $east [expr {$pair_x + $bank_width + $bank_channel}] $bank_y R0
}

set hz_pin_x0 [expr {$pyramid_x + $pair_width + 1.0}]

# ----------------------------------------------------------------------------
# Survivor buffer, east
# ----------------------------------------------------------------------------

# The two macros stand 2.16 um apart: abutted, their M4 shapes at the seam
# broke the spacing rule in detailed routing.
set survivor_width  16.72
set survivor_height 42.0
set survivor_x      [expr {$core_x1 - $survivor_width}]
set survivor_y      [expr {$core_y0 + round(($core_height / 2 - $survivor_height) / 0.27) * 0.27}]
set survivor_gap    2.16
lassign [instances_of fakeram_256x64] survivor_0 survivor_1

place_fixed $survivor_0 $survivor_x [expr {$survivor_y - $survivor_gap / 2}] R0
place_fixed $survivor_1 $survivor_x [expr {$survivor_y + $survivor_height + $survivor_gap / 2}] R0

# ----------------------------------------------------------------------------
# Keep-outs and M7 reservation
# ----------------------------------------------------------------------------

# The tap step cuts the rows 1.08 um around each macro (MACRO_ROWS_HALO_X and
# _Y), which gives the macros their halo.

# A third of the M7 tracks is left to the top level as vertical bands spread
# over the width. Each band is a routing obstruction over the whole height,
# so no wire, via or pin of the block lands in it.
set m7          [$tech findLayer M7]
set m7_pitch    0.064
set m7_offset   0.016
set m7_tracks   [expr {int(floor(($die_x1 - $m7_offset) / $m7_pitch)) + 1}]
set band_count  [expr {max(3, int(round($die_x1 / 30.0)))}]
set band_tracks [expr {int(ceil($m7_tracks / 3.0 / $band_count))}]
set band_period [expr {double($m7_tracks) / $band_count}]

for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {int(round(($band + 0.5) * $band_period - $band_tracks / 2.0))}]
  set x0 [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2}]
  set x1 [expr {$x0 + $band_tracks * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [um $x0] 0 [um $x1] [um $die_y1]
}
puts "M7 reservation: $band_count bands of $band_tracks tracks, [expr {$band_count * $band_tracks}] of $m7_tracks"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go on M4 on the west and east edges and on M5 on the north and south
# edges, four tracks apart, in bus order.
set pin_step 0.192

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pin_row {names edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.3 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $position] -pin_size {0.3 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_y1] -pin_size {0.024 0.3} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Instance stream, west, below the record buffer
set in_pins [ports_in_order {in_valid in_ready in_data*}]
set in_span [expr {[llength $in_pins] * $pin_step}]
pin_row $in_pins west [expr {($core_y0 + $record_y - $in_span) / 2}] $pin_step

# Hi-Z load stream, north, between the pyramid pairs
pin_row [ports_in_order {hz_valid hz_ready hz_last hz_data*}] north $hz_pin_x0 $pin_step

# Survivor port, east, below the survivor buffer
set surv_pins [ports_in_order {surv_valid surv_ready surv_data*}]
pin_row $surv_pins east [expr {$survivor_y - 2.0 - [llength $surv_pins] * $pin_step}] $pin_step

# Scan and test, south-west
pin_row [ports_in_order {scan_en test_mode scan_in* scan_out*}] south [expr {$core_x0 + 0.08 * $core_width}] $pin_step

# Core clock and reset, south, in the middle
pin_row [ports_in_order {core_clk core_rst_n}] south [expr {$core_x0 + 0.5 * $core_width}] 1.0

# Fabric clock, reset and AHB-Lite, south-east
set ahb_pins [ports_in_order {fab_clk fab_rst_n hsel hready htrans* hwrite hsize* haddr* hwdata* hreadyout hresp hrdata*}]
pin_row $ahb_pins south [expr {$core_x0 + 0.68 * $core_width}] $pin_step
