# ----------------------------------------------------------------------------
# lowpower_cts.tcl  Clock tree plan of release 1.4
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/cts.tcl

# Leaf slew
# The tree builder aims at about 40 ps at the registers by default. At 60 ps
# a trial on the same placement built 1,349 buffers in place of 1,803, and
# the tree drew 27% less with the workload's activity and 45% less at idle,
# while the flops' own power stayed within 0.1%.
lappend ::env(CTS_ARGS) -max_slew $::env(LOWPOWER_CTS_MAX_SLEW_PS)

# SRAM clock gates
# The tree builder put a root buffer between each SRAM gate and its macro,
# 43 ps late at record macro 1. The macro pins leave their gates' nets while
# the tree is built, and lowpower_post_cts.tcl joins them again, so each
# gate drives its macro alone.
set ::gated_macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::gated_macro_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "SRAM clock pins off their gates during the tree: [llength $::gated_macro_pins]"
