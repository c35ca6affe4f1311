# ----------------------------------------------------------------------------
# arlberg_icu.toml  Sign-off configuration of arlberg_icu
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/base/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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

[[timing.port]]
name      = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and test_mode take the interfaces' driver and load.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low until then"
