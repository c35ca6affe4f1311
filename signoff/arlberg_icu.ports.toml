# ----------------------------------------------------------------------------
# arlberg_icu.ports.toml  Idle-mode port budgets of the 1.125 GHz part
# ----------------------------------------------------------------------------

# Ports that idle in a mode keep a budget there, so that every path from and
# to them stays timed: the scan ports half a core period in func, the
# functional ports their own budgets in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "hz_*"
modes     = ["shift"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "surv_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
