# ----------------------------------------------------------------------------
# arlberg_icu.common.toml  Sign-off settings shared by release and ECO
# ----------------------------------------------------------------------------

include = ["signoff/arlberg_icu.limits.toml", "signoff/arlberg_icu.ports.toml", "signoff/arlberg_icu.settings.toml"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
