# ----------------------------------------------------------------------------
# lowpower_macro_gates.tcl  Each SRAM clock pin driven by its gate alone
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(SRAM_GATE_MASTER) ||
      [llength [$net getITerms]] != 2} {
    error "SRAM clock pin of [$inst getName] is not driven by its gate alone"
  }
}
puts "SRAM clock pins driven by their gates alone"
