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

# ------------------------------------------------------------------------------
# Goals of the respin
# ------------------------------------------------------------------------------

# Release 1.5 wins back what release 1.3 lost against release 1.2
# (specification, section 15.5). Hold buffers, SLVT share and global-route
# overflow are the project's own figures (make check-recovery).
[[goal]]
figure = "power_mw"
max    = 196.0

[[goal]]
figure = "clock_power_mw"
max    = 19.0

[[goal]]
figure = "cell_area_um2"
max    = 16450.0

[[goal]]
figure = "wire_length_um"
max    = 900000.0
