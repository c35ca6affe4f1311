# ----------------------------------------------------------------------------
# arlberg_icu-lowpower.toml  Sign-off configuration of release 1.4
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.common.toml"
name = "arlberg_icu-lowpower"
design = "build/lowpower/design.json"

[files]
synth = "build/lowpower_base/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/lowpower/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/lowpower/6_final.gds"

# Release 1.4 takes release 1.2.1's place on the chip with the same
# abstract, and everything inside the outline is new.
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/metal/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.2.1 on the chip, so its ports, pin shapes, pin order and outline must equal release 1.2.1's"
