# ----------------------------------------------------------------------------
# views.tcl  Timing view, parasitics and abstract of one corner
# ----------------------------------------------------------------------------

# Run once for each corner, in a session of its own: with both corners
# loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set top    $::env(VIEWS_TOP)
set out    $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Constraints without the input drivers, behind the clock tree
set ::env(ICU_VIEWS)     1
set ::clock_tree_built   1
read_sdc $::env(VIEWS_SDC)

# Parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Timing view
# The model counts the clock from the port, so the source latency is zero.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# Abstract
# The reserved M7 bands are routing obstructions in the database, which the
# abstract would carry over. They are removed first, so that the bands,
# which hold no shape of the block, stay open to the top level's wires.
if {$corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$top.lef
}
