# ----------------------------------------------------------------------------
# arlberg_icu-metal.toml  Sign-off configuration of the metal-only revision
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.common.toml"
name = "arlberg_icu-metal"
design = "build/metal/design.json"

[files]
synth = "build/metal/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/metal/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/metal/6_final.gds"

# The revision rewires nine spares and the nets of the change on M1 to M6
# and the vias V1 to V5, which are its masks. Every cell stays where it is
# with its size, fill included, and no clock net changes, since the change
# uses no spare flop. V0, M7 and the supply layers M8 and M9 with their vias
# stay as release 1.2 has them.
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/spares/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only revision: spare cells and metal, no cell added, removed, moved or resized"
