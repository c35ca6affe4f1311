# ----------------------------------------------------------------------------
# arlberg_icu_wide_record.toml  Sign-off configuration of release 1.6.3
# ----------------------------------------------------------------------------

include = ["signoff/arlberg_icu_wide_record.limits.toml", "signoff/arlberg_icu.ports.toml",
           "signoff/arlberg_icu.settings.toml"]
name = "arlberg_icu_wide_record"
design = "build/wide_record/design.json"

# Rows 0 and 1 of each record are stored in the wide macro.
[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/wide_record_base/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/wide_record/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/wide_record/6_final.gds"

# The layout takes release 1.6's place on the chip, with the same outline
# and pins. Release 1.6's DEF is rebuilt from its release commit by make.
[frozen]
start  = "build/release_1_6/build/flow/results/asap7/arlberg_icu/wide_record/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6.3 replaces release 1.6 on the chip with the same outline, ports, pin shapes and pin order, so the chip's routes to it do not change"
