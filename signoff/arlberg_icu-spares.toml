# ----------------------------------------------------------------------------
# arlberg_icu-spares.toml  Sign-off configuration of the spare-cell release
# ----------------------------------------------------------------------------

include = "signoff/arlberg_icu.common.toml"
name = "arlberg_icu-spares"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/spares/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/spares/6_final.gds"

# The spare groups go into fill space of the routed release 1.1 layout. Every
# spare input is tied and every output open, and no start cell moves. The
# spare flops are new registers and clock-tree sinks by the logic and
# clock-tree items' definitions, so the spare cells are excepted by name.
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare cells are added in fill space with tied inputs and open outputs, so the function, the clock tree and the placed cells of release 1.1 are unchanged; the spares themselves, among them 97 flops held in reset whose clock pins are tied low, are new cells and are checked by make check-spares"
