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

# The partition keeps 35% of the period on each side; the top takes 65%.
[[timing.port]]
name = ["*"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[coverage.exclude]]
module = "csp_ant_sincos_rom"
text = ["default: value = 13'd0;"]
reason = "the rotator folds the 10-bit turn into a table index of 256 minus or plus an 8-bit offset, so no index above 256 reaches the quarter-wave table"

# Hold-cell recovery: at most half of release 1.0's 2,672 hold cells, which with the other cells as
# they were is 32,120 - 2,672 + 1,340 placed cells, and no more cell area than 1.0's
[[goal]]
figure = "placed_cells"
max = 30788

[[goal]]
figure = "cell_area_um2"
max = 4260.3
