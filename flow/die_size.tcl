# ----------------------------------------------------------------------------
# die_size.tcl  Outline from the synthesized cell and macro area
# ----------------------------------------------------------------------------

# The core holds the cells and macros at 52% and is 1.4 times as wide as
# tall. Margins keep the same ratio, so the die is 1.4:1 too.
set utilization  0.52
set aspect       1.4
set site_width   0.054
set row_height   0.27
set margin_y     [expr {8 * $row_height}]
set margin_x     [expr {56 * $site_width}]

foreach lef $::env(DIE_LEFS) {
  read_lef $lef
}
read_verilog $::env(DIE_NETLIST)
link_design $::env(DIE_TOP)

# Areas
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set out [open $::env(DIE_OUT) w]
puts $out "# Outline from [file tail $::env(DIE_NETLIST)]"
puts $out [format "# cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out

puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
