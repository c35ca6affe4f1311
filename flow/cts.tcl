# ----------------------------------------------------------------------------
# cts.tcl  Clock tree plan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The SRAM clock pins leave the tree while it is built, so that they do not
# form a tree of their own with a different latency. post_cts.tcl hangs
# them on the register tree. A pin behind its own clock gate stays, since
# the gate is a sink of the register tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Tree cells, rules and skew bound
set ::env(CTS_ARGS) [list \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R \
  -apply_ndr half \
  -max_skew 30 \
  -repair_clock_nets]
