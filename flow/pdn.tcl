# ----------------------------------------------------------------------------
# pdn.tcl  Power grid, supply pins on M9, no M7 straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 pad places
# ----------------------------------------------------------------------------

# M6 and M8 straps run on top of each other and are joined through short M7
# pads. The pads stand in the middle of each gap between the reserved M7
# bands that the floorplan left as obstructions.
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]

set pad_width   0.544
set pad_spacing 2.0
set gap_start   $core_x0
set pad_centres {}
foreach band [concat $bands [list [list $core_x1 $core_x1]]] {
  lassign $band band_x0 band_x1
  set gap_end [expr {min($band_x0, $core_x1)}]
  if {$gap_end - $gap_start > 2 * $pad_width + $pad_spacing + 2.0} {
    lappend pad_centres [expr {($gap_start + $gap_end) / 2}]
  }
  set gap_start [expr {max($band_x1, $core_x0)}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 0.472
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 2.000

foreach centre $pad_centres {
  set offset [expr {$centre - $core_x0 - $pad_width - $pad_spacing / 2}]
  add_pdn_stripe -grid core -layer M7 -width $pad_width -spacing $pad_spacing \
    -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs bring their supplies on M4; the core M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
