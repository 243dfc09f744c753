# ------------------------------------------------------------------------------
# pomelo_psa_1500.toml : sign-off of pomelo_psa at 1.5 GHz
# ------------------------------------------------------------------------------

include = ["signoff/pomelo_psa_1500.limits.toml", "signoff/pomelo_psa_common.toml"]
design  = "design_1500.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1500.sdc"]

# ------------------------------------------------------------------------------
# Goals of the speed grade
# ------------------------------------------------------------------------------

# Power on the workload at 1.5 GHz and standard-cell area. Hold buffers are
# the project's own figure (make check-grade).
[[goal]]
figure = "power_mw"
max    = 215.0

[[goal]]
figure = "cell_area_um2"
max    = 17500.0
