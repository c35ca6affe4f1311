# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching
# ----------------------------------------------------------------------------

# Sourced twice: after the floorplan, while no scan flop exists yet, it swaps
# the flops; after the first global placement it stitches the chains.

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count 8
set scan_port   scan_en

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock pin's net comes from, through buffers, inverters and
# clock gates
proc clock_root {net} {
  while {$net ne "NULL" && $net ne ""} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A synchronizer's first stage takes its D input, through buffers at most,
# from a register of the other clock.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[clock_root [$clock_pin getNet]] ne $clock}]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# A register whose D input comes from a register of another clock through
# at most depth - 1 gates, such as a synchronizer stage with a reset gate
proc takes_other_clock {flop clock depth} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[clock_root [$clock_pin getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

if {![llength [scan_flops]]} {

  # --------------------------------------------------------------------------
  # Swap
  # --------------------------------------------------------------------------

  # Every DFFHQN becomes the SDFH of its size and threshold, under the same
  # name. The scan flop has two pins more, so the cell is replaced rather
  # than swapped. The reset synchronizers use flops with an asynchronous
  # reset, which stay as they are and out of the chains. A flop in a
  # placement region keeps its group.
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops"

} else {

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------

  # Chains are cut by location into balanced groups of core flops, west to
  # east. Chain 7 starts with the fabric-domain flops and goes on to the
  # easternmost core flops behind a lockup latch.
  set core_flops {}
  set fabric_flops {}
  foreach flop [scan_flops] {
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    switch $clock {
      core_clk { lappend core_flops [list {*}[centre $flop] $flop] }
      fab_clk  { lappend fabric_flops [list {*}[centre $flop] $flop] }
      default  { error "scan flop [$flop getName] has no clock from a port" }
    }
  }
  proc chain_order {group} {
    set members [dict create]
    foreach entry $group {
      dict lappend members [[[lindex $entry 2] findITerm CLK] getNet] $entry
    }
    set middle [lindex [lsort -integer [lmap entry $group { lindex $entry 0 }]] [expr {[llength $group] / 2}]]
    set west {}
    set east {}
    dict for {net entries} $members {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
      if {$x < $middle} {
        lappend west [list $y [lsort -integer -index 1 $entries]]
      } else {
        lappend east [list $y [lsort -integer -decreasing -index 1 $entries]]
      }
    }
    set order {}
    foreach branch [concat [lsort -integer -index 0 $west] [lsort -integer -decreasing -index 0 $east]] {
      lappend order {*}[lmap entry [lindex $branch 1] { lindex $entry 2 }]
    }
    return $order
  }

  set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
  set core_flops [lsort -integer -index 0 $core_flops]

  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    if {$chain == $chain_count - 1} {
      set group [lrange $core_flops $start end]
    } else {
      set group [lrange $core_flops $start [expr {$start + $length - 1}]]
      incr start $length
    }

    # Up the west half of the group and down the east half. The flops of
    # one clock gate follow each other, since a link between two gates'
    # branches sees their skew and needed a hold buffer in most cases.
    set order [chain_order $group]
    if {$chain == $chain_count - 1 && [llength $fabric_flops]} {
      set fabric_order [lmap entry [lsort -integer -index 1 $fabric_flops] { lindex $entry 2 }]

      # The lockup latch takes its D input like any data pin, so the
      # fabric flops do not end on a synchronizer's first stage either,
      # whose synchronous reset puts a gate before its D input.
      set last [expr {[llength $fabric_order] - 1}]
      while {$last > 0 && [takes_other_clock [lindex $fabric_order $last] fab_clk 2]} {
        incr last -1
      }
      set fabric_order [concat [lreplace $fabric_order $last $last] [list [lindex $fabric_order $last]]]
      set order [concat $fabric_order [list lockup] $order]
    }

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ([lindex $order $last] eq "lockup" || [first_stage [lindex $order $last] core_clk])} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
  }

  # Stitch
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set previous_flop ""
    foreach flop [lindex $chains $chain] {
      if {$flop eq "lockup"} {
        # The latch is open while the fabric clock is low, so the core flop
        # behind it sees the fabric flop's data half a cycle late.
        lassign [centre $previous_flop] x y
        set latch [add_cell DLLx1_ASAP7_75t_R scan_lockup_$chain $x $y]
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [output_net $latch Q]
        continue
      }
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
      set previous_flop $flop
    }

    # The output port is driven through an AND with scan_en. Most chains
    # end on flops without a reset, so the gate holds scan_out low outside
    # shift and the port is known from reset on.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
      set old_driver [$driver getInst]
      $driver disconnect
      if {[string match BUF* [[$old_driver getMaster] getName]] || [string match TIE* [[$old_driver getMaster] getName]]} {
        foreach iterm [$old_driver getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $old_driver
      }
    }
    lassign [centre $previous_flop] x y
    set gate [add_cell AND2x2_ASAP7_75t_R scan_out_gate_$chain $x $y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net $scan_port]
    [$gate findITerm Y] connect $out_net
    puts "Scan chain $chain: [llength [lindex $chains $chain]] cells"
  }

  # Remove tie cells left without a load
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbInst_destroy $inst
      }
    }
  }

  # --------------------------------------------------------------------------
  # Scan enable tree
  # --------------------------------------------------------------------------

  # Leaf buffers serve the scan flops of one 20 um square each, 32 at most,
  # and a second level of buffers drives 16 leaves each from the port.
  set bin [ord::microns_to_dbu 20.0]
  set bins [dict create]
  foreach flop [scan_flops] {
    lassign [centre $flop] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $flop]
  }

  set leaves {}
  set leaf 0
  dict for {key members} $bins {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 32} {
      set group [lrange $members $first [expr {$first + 31}]]
      set x [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 1 }]] / [llength $group]}]
      set buffer [add_cell BUFx4_ASAP7_75t_R scan_en_leaf_buffer_$leaf $x $y]
      set net [odb::dbNet_create $block scan_en_leaf_$leaf]
      [$buffer findITerm Y] connect $net
      foreach member $group {
        [[lindex $member 2] findITerm SE] connect $net
      }
      lappend leaves [list $x $y $buffer]
      incr leaf
    }
  }

  set root_net [port_net $scan_port]
  set leaves [lsort -integer -index 0 $leaves]
  set branch 0
  for {set first 0} {$first < [llength $leaves]} {incr first 16} {
    set group [lrange $leaves $first [expr {$first + 15}]]
    set x [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $group { lindex $m 1 }]] / [llength $group]}]
    set buffer [add_cell BUFx8_ASAP7_75t_R scan_en_branch_buffer_$branch $x $y]
    set net [odb::dbNet_create $block scan_en_branch_$branch]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach member $group {
      [[lindex $member 2] findITerm A] connect $net
    }
    incr branch
  }
  puts "Scan enable: $leaf leaf and $branch branch buffers"

  global_connect

  # The scan_out gates, and any port that the flow's buffering missed, get
  # a buffer at their pins.
  source [file join [file dirname [info script]] port_buffers.tcl]
}
