# ------------------------------------------------------------------------------
# pomelo_psa.toml : sign-off of pomelo_psa at 1.4 GHz
# ------------------------------------------------------------------------------

include = ["signoff/pomelo_psa.limits.toml", "signoff/pomelo_psa_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
