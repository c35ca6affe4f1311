# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer between every signal port and its logic
# ----------------------------------------------------------------------------

# The flow's port buffering left some ports on logic cells (hwrite, which
# two gates read), and the scan_out gates drive their ports directly. Each
# such port gets a buffer of its own at its pin, so that the top level sees
# one buffer's pin there.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # Ports on buffers alone already have them, and the clocks get their tree
  set buffered 1
  set clock 0
  foreach iterm $iterms {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
  }
  if {$buffered || $clock} continue

  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $master port_buffer_$added]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr added
}
global_connect
puts "Port buffers added: $added"
