# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 1.2 GHz grade (ICU_GRADE = 1200mhz) differs from the 1.125 GHz part
# only in the core period and the core port budgets, which keep their share
# of the period.
if {[info exists ::env(ICU_GRADE)] && $::env(ICU_GRADE) eq "1200mhz"} {
  set core_period 833
  set in_budget   334
  set hz_budget   458
  set surv_budget 375
  set scan_budget 416
} elseif {![info exists ::env(ICU_GRADE)] || $::env(ICU_GRADE) eq "1125mhz"} {
  set core_period 889
  set in_budget   356
  set hz_budget   489
  set surv_budget 400
  set scan_budget 444
} else {
  error "unknown speed grade $::env(ICU_GRADE)"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# The synchronized resets reach their domains, with no test override.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set in_inputs    [get_ports {in_valid in_data[*]}]
set in_outputs   [get_ports in_ready]
set hz_inputs    [get_ports {hz_valid hz_data[*] hz_last}]
set hz_outputs   [get_ports hz_ready]
set surv_inputs  [get_ports surv_ready]
set surv_outputs [get_ports {surv_valid surv_data[*]}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hreadyout hresp hrdata[*]}]

# Chain 7 starts with the fabric-domain flops; all other chains hold core
# flops only.
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan_inputs [get_ports scan_in[7]]
set scan_outputs       [get_ports scan_out[*]]

# The hand-off timing views leave the input drivers out, so that the top
# level times its own cells into these ports (ICU_VIEWS is set then).
if {![info exists ::env(ICU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Instance stream
set_input_delay  {*}$core_outside -max $in_budget $in_inputs
set_input_delay  {*}$core_outside -min 0   $in_inputs
set_output_delay {*}$core_outside -max $in_budget $in_outputs
set_output_delay {*}$core_outside -min 0   $in_outputs

# Hi-Z load stream
set_input_delay  {*}$core_outside -max $hz_budget $hz_inputs
set_input_delay  {*}$core_outside -min 0   $hz_inputs
set_output_delay {*}$core_outside -max $hz_budget $hz_outputs
set_output_delay {*}$core_outside -min 0   $hz_outputs

# Survivor port
set_input_delay  {*}$core_outside -max $surv_budget $surv_inputs
set_input_delay  {*}$core_outside -min 0   $surv_inputs
set_output_delay {*}$core_outside -max $surv_budget $surv_outputs
set_output_delay {*}$core_outside -min 0   $surv_outputs

# AHB-Lite slave
set_input_delay  {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0    $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0    $ahb_outputs

# Scan ports
# The chains do not shift in this mode; the ports are held to half a core
# period so that their paths stay timed.
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_input_delay  {*}$fab_outside  -max $scan_budget $fabric_scan_inputs
set_input_delay  {*}$fab_outside  -min 0   $fabric_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# The resets assert without a clock and release through their own
# synchronizers, so their paths are bounded by one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# The two clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or carries data held under a handshake, so the paths between
# them are bounded by one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
