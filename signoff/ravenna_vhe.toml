# ============================================================================
# ravenna_vhe.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/ravenna_vhe.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/10_final.odb"
gds   = "build/flow/10_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# SRAM simulation models
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
