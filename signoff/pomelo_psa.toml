# ------------------------------------------------------------------------------
# pomelo_psa.toml : sign-off configuration of the pomelo_psa block
# ------------------------------------------------------------------------------

include = "signoff/pomelo_psa.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/pomelo_psa/base/1_2_yosys.v"
def   = "build/flow/results/asap7/pomelo_psa/base/6_final.def"
gds   = "build/flow/results/asap7/pomelo_psa/base/6_final.gds"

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
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
