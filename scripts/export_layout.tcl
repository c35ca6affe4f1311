# ----------------------------------------------------------------------------
# export_layout.tcl  DEF and netlist of a layout database for the checks
# ----------------------------------------------------------------------------

read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)

# Taps, fill and decap cells have no function and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
