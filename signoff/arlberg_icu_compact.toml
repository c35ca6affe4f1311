# ----------------------------------------------------------------------------
# arlberg_icu_compact.toml  Sign-off configuration of release 1.5
# ----------------------------------------------------------------------------

include = ["signoff/arlberg_icu_compact.limits.toml", "signoff/arlberg_icu.ports.toml",
           "signoff/arlberg_icu.settings.toml"]
name = "arlberg_icu_compact"
design = "build/compact/design.json"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/compact_base/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/compact/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/compact/6_final.gds"

# Release 1.5 takes release 1.4's place on the chip in a smaller outline,
# with the chip's routes to it in the same order.
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/lowpower/6_final.def"
keep   = ["ports", "pin_order"]
reason = "release 1.5 replaces release 1.4 on the chip in a smaller outline, so its ports and their order along each edge must equal release 1.4's while their coordinates change"
