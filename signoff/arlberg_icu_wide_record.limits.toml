# Arlberg-ICU wide-record derivative: sign-off limits
#
# The compact part's block (same clocks, port budgets, layers, drop limit
# and die) with its 256-record store in one 256x256 and one 256x128 macro
# in place of three 256x128 macros. The 256x256 macro is taken at twice a
# 256x128's power for the drop analysis, as its bit count gives.

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]                    # macro power for the drop analysis
fakeram_256x128 = 1.5
fakeram7_256x256 = 3.0
fakeram_256x64 = 0.8
fakeram7_256x32 = 0.5

[timing]
max_delay_ns = 0.889                # crossings and asynchronous inputs: one core period

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Port budgets

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hz_*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "surv_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and bypass latency, from the testbench's FIGURE lines

[[goal]]
figure = "lane_cycles_per_instance"
value = "bench_cycles_per_instance * bench_lanes"
max = 32.4

[[goal]]
figure = "bench_bypass_latency_cycles"
max = 7

# Outline: the compact part's 1.4:1 die, at least 15% smaller than the
# first 1.125 GHz part's (33,043 um2)

[[goal]]
figure = "die_area_um2"
max = 28100
