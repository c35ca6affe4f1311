# ----------------------------------------------------------------------------
# arlberg_icu_1200mhz.toml  Sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/arlberg_icu_1200mhz.limits.toml", "signoff/arlberg_icu_1200mhz.ports.toml",
           "signoff/arlberg_icu.settings.toml"]
name = "arlberg_icu_1200mhz"
design = "build/grade_1200mhz/design.json"

# The constraint files select the grade's period and budgets by ICU_GRADE.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { ICU_GRADE = "1200mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { ICU_GRADE = "1200mhz" }

[files]
synth = "build/grade_1200mhz_base/synth/arlberg_icu.v"
def   = "build/flow/results/asap7/arlberg_icu/grade_1200mhz/6_final.def"
gds   = "build/flow/results/asap7/arlberg_icu/grade_1200mhz/6_final.gds"

# The grade takes the 1.125 GHz part's place on the chip with the same
# abstract, and everything inside the outline is new.
[frozen]
start  = "build/flow/results/asap7/arlberg_icu/metal/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2.1 on the chip, so its ports, pin shapes, pin order and outline must equal release 1.2.1's"
