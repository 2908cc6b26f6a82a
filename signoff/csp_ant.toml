# Antenna partition: the sign-off configuration that follows the implementation
include = "signoff/csp_ant.limits.toml"
design = "designs/csp_ant.json"

[files]
synth = "build/csp_ant/synth.v"
def = "build/csp_ant/6_final.def"
gds = "build/csp_ant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csp_ant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csp_ant.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]
