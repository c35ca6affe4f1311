# ----------------------------------------------------------------------------
# arlberg_icu-eco.toml  Sign-off configuration of the SRAM clock-gate ECO
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.common.toml"
name = "arlberg_icu-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/eco/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/eco/6_final.gds"

# The ECO starts from the routed release 1.0 layout, whose ports, pins,
# outline and placed cells it keeps. It adds a clock gate and a tie cell
# beside each SRAM and the repair's hold buffers (prefix eco_), resizes a few
# of the start's hold buffers, and moves no start cell, so no item of these
# breaks and nothing is excepted. The logic and clock-tree items would name
# the nine macros, whose clock now passes a gate, and the nine moved SRAM
# clock buffers (specification, section 11.6).
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO only adds cells beside the SRAMs and on repaired paths, and resizes hold buffers"
