# ----------------------------------------------------------------------------
# views.tcl  Timing model, parasitics and abstract of one corner
# ----------------------------------------------------------------------------

set top    $::env(VIEWS_TOP)
set out    $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set name   ${top}_${mode}_$corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model is written from the mode's constraints without their input
# drivers. write_timing_model would count the driving cell into every arc,
# and the top level times its own cells into these ports.
set source [open $::env(VIEWS_SDC)]
set text   [read $source]
close $source
set kept {}
set dropped 0
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc $out/logs/$name.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
puts "views: $dropped set_driving_cell lines left out of $::env(VIEWS_SDC)"

set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The first session of a corner extracts, and the other modes of that corner
# read its SPEF, so that every model of a corner sees the same parasitics.
set spef $out/${top}_$corner.spef
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(VIEWS_EXTRACT)} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model counts the clock from the port, so the source latency is zero.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name $top $out/$name.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract does not depend on the corner and is written once.
if {$::env(VIEWS_ABSTRACT)} {
  # The reserved M7 bands are routing obstructions of the database. They are
  # kept as the holes of the M7 obstruction and dropped from the database, so
  # that the abstract's header and pins do not carry them.
  set die   [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  puts "views: [llength $bands] M7 bands"

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set plain $out/logs/$top.pins.lef
  write_abstract_lef -bloat_occupied_layers $plain
  set source [open $plain]
  set text   [read $source]
  close $source
  set header [string range $text 0 [expr {[string first "\n  OBS" $text] - 1}]]
  if {$header eq ""} {
    error "views: no OBS section in $plain"
  }

  # Obstructions
  # Every signal layer and both supply layers are closed over the die, less
  # each pin with its layer's spacing around it and, on M7, less the bands.
  set dbu  [$block getDefUnits]
  set lef  [open $out/$top.lef w]
  puts $lef $header
  puts $lef "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set spacing    [$tech_layer getSpacing]
    set region     [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set holes      {}
    if {[dict exists $pins $layer]} {
      foreach rect [dict get $pins $layer] {
        lassign $rect x0 y0 x1 y1
        lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
    }
    if {$layer eq "M7"} {
      lappend holes {*}$bands
    }
    foreach rect $holes {
      set region [odb::subtractSet $region [odb::newSetFromRect {*}$rect]]
    }
    puts $lef "    LAYER $layer ;"
    foreach rect [odb::getRectangles $region] {
      puts $lef [format "      RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
        [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
    }
  }
  puts $lef "  END"
  puts $lef "END $top"
  puts $lef ""
  puts $lef "END LIBRARY"
  close $lef
}
