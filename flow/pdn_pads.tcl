# ----------------------------------------------------------------------------
# pdn_pads.tcl  M7 supply straps cut down to pads
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# pdngen draws the M7 straps over the whole height. Only the pieces under the
# M8 straps of the same net are kept, so M7 carries no supply strap.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    set covers {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M7 { lappend straps $box }
        M8 { lappend covers [list [$box yMin] [$box yMax]] }
      }
    }
    foreach strap $straps {
      set layer [$strap getTechLayer]
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set shape [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      foreach cover $covers {
        lassign $cover cover_y0 cover_y1
        if {$cover_y1 <= $y0 || $cover_y0 >= $y1} continue
        odb::dbSBox_create $swire $layer $x0 [expr {max($y0, $cover_y0)}] \
          $x1 [expr {min($y1, $cover_y1)}] $shape
      }
    }
  }
}
