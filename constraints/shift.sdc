# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The functional ports keep the budgets of the grade's functional mode, and
# the crossings keep its core period as their bound.
if {[info exists ::env(ICU_GRADE)] && $::env(ICU_GRADE) eq "1200mhz"} {
  set core_period 833
  set in_budget   334
  set hz_budget   458
  set surv_budget 375
} elseif {![info exists ::env(ICU_GRADE)] || $::env(ICU_GRADE) eq "1125mhz"} {
  set core_period 889
  set in_budget   356
  set hz_budget   489
  set surv_budget 400
} else {
  error "unknown speed grade $::env(ICU_GRADE)"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks from one edge at 200 MHz.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name fab_clk  -period 5000 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The synchronized resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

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

# Chain 7 starts with the fabric-domain flops and crosses into the core
# domain through a lockup latch; all other chains hold core flops only.
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan_inputs [get_ports scan_in[7]]
set scan_outputs       [get_ports scan_out[*]]
set in_inputs          [get_ports {in_valid in_data[*]}]
set in_outputs         [get_ports in_ready]
set hz_inputs          [get_ports {hz_valid hz_data[*] hz_last}]
set hz_outputs         [get_ports hz_ready]
set surv_inputs        [get_ports surv_ready]
set surv_outputs       [get_ports {surv_valid surv_data[*]}]
set ahb_inputs         [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs        [get_ports {hreadyout hresp hrdata[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Scan chains
set_input_delay  {*}$core_outside -max 1000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_input_delay  {*}$fab_outside  -max 1000 $fabric_scan_inputs
set_input_delay  {*}$fab_outside  -min 0    $fabric_scan_inputs
set_output_delay {*}$core_outside -max 1000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs

# The functional ports idle while the chains shift and keep their budgets.
set_input_delay  {*}$core_outside -max $in_budget $in_inputs
set_input_delay  {*}$core_outside -min 0    $in_inputs
set_output_delay {*}$core_outside -max $in_budget $in_outputs
set_output_delay {*}$core_outside -min 0    $in_outputs
set_input_delay  {*}$core_outside -max $hz_budget $hz_inputs
set_input_delay  {*}$core_outside -min 0    $hz_inputs
set_output_delay {*}$core_outside -max $hz_budget $hz_outputs
set_output_delay {*}$core_outside -min 0    $hz_outputs
set_input_delay  {*}$core_outside -max $surv_budget $surv_inputs
set_input_delay  {*}$core_outside -min 0    $surv_inputs
set_output_delay {*}$core_outside -max $surv_budget $surv_outputs
set_output_delay {*}$core_outside -min 0    $surv_outputs
set_input_delay  {*}$fab_outside  -max 1000 $ahb_inputs
set_input_delay  {*}$fab_outside  -min 0    $ahb_inputs
set_output_delay {*}$fab_outside  -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside  -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# The resets assert without a clock and release through their own
# synchronizers, so their paths are bounded by one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Both shift clocks come from one tester edge, so the paths between them are
# timed. Chain 7 crosses from the fabric flops into the core flops through a
# lockup latch, which is open while the fabric clock is low and gives that
# crossing half a period of hold. The functional crossings end on the data
# pins of synchronizers and of handshake registers, which take their scan
# input while the chains shift; these keep the bound of the functional mode.
set core_data_pins   {}
set fabric_data_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data_pins $pin
  }
}
foreach pin [all_registers -clock fab_clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend fabric_data_pins $pin
  }
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_data_pins
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks core_clk] -to $fabric_data_pins
set_false_path -hold -from [get_clocks fab_clk] -to $core_data_pins
