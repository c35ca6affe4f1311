# ----------------------------------------------------------------------------
# arlberg_icu.toml  Sign-off configuration of arlberg_icu
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.common.toml"
design = "design.json"

[files]
synth = "build/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/base/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/base/6_final.gds"
