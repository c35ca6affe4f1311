# Arlberg-ICU 1.2 GHz speed grade: sign-off limits
#
# The same block as arlberg_icu.limits.toml, in the same outline, with the
# core clock at 1.2 GHz. Port budgets keep their share of the core period
# (40%, 55% and 45%), since the abutting units run on the same faster
# clock; uncertainty, the fabric clock and scan shift are unchanged. Macro
# power for the drop analysis is the requirement's figure scaled with the
# clock (x 1.2 / 1.125).

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]                    # macro power for the drop analysis
fakeram_256x128 = 1.6
fakeram_256x64 = 0.853
fakeram7_256x32 = 0.533

[timing]
max_delay_ns = 0.833                # crossings and asynchronous inputs: one core period

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hz_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "surv_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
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

# Outline: the die of the 1.125 GHz part, so that the grade takes its place

[[goal]]
figure = "die_area_um2"
max = 33100
