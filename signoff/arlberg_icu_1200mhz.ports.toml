# ----------------------------------------------------------------------------
# arlberg_icu_1200mhz.ports.toml  Idle-mode port budgets of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# Ports that idle in a mode keep a budget there, so that every path from and
# to them stays timed: the scan ports half a core period in func, the
# functional ports their own budgets in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "hz_*"
modes     = ["shift"]
input_ns  = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "surv_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
