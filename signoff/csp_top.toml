# Top: the sign-off configuration that follows the implementation
include = ["signoff/csp_top.limits.toml", "signoff/csp_top.bumps.toml"]
design = "designs/csp_top.json"
# The top runs eight partitions flat in its layout checks, so every tool gets four times its time.
patience = 4

[files]
synth = "build/csp_top/synth.v"
def = "build/csp_top/6_final.def"
gds = "build/csp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csp_top.sdc"]

# Shift mode keeps the mission budgets on the data ports.
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
load_ff = 8.0

[[timing.port]]
name = ["we_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan and test controls take the weight engine's budget.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "csp_ant"
lef = "build/csp_ant/csp_ant.lef"
gds = "build/csp_ant/6_final.gds"
lib = { slow = "build/csp_ant/csp_ant_SS.lib", typical = "build/csp_ant/csp_ant_TT.lib", fast = "build/csp_ant/csp_ant_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
