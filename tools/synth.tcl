# ----------------------------------------------------------------------------
# synth.tcl  Synthesis script for gatesyn
# ----------------------------------------------------------------------------

# Run from the repository root as `gatesyn tools/synth.tcl`, with the
# variables below set by tools/tools.mk.
set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps).
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Flops must map to DFFHQN, whose scan twin SDFH the scan swap puts in. Every
# other flop or latch lacks a scan twin. Scan and clock-gate cells come only
# from the scan swap and the RTL wrappers.
set_dont_use [list \
  DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* \
  SDF* ICG* \
  *x1p*_ASAP7* *xp*_ASAP7*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep their source names and polarity, so that the sign-off
# equivalence and RTL checks can pair them, and none is merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# A clock gate whose enable is tied high is still kept for its test input.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)]} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

file mkdir $report_dir
report_results
report_results          > $report_dir/results.txt
report_cell_usage       > $report_dir/cells.txt
report_cell_usage -flat > $report_dir/cells_flat.txt
report_estimate         > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_memories         > $report_dir/memories.txt

write_netlist $netlist
