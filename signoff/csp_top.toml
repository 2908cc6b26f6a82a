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

# Clock-domain crossings, as the plan's resets and ingress FIFOs describe them
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.rd_gray", "g_lane[*].u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, into two-flop synchronisers of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.stopped", "u_reset_ctrl.u_rd_rst.stage2"]
reason = "reset hand-shake: the write side's stop and the read side's release, each a level held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["rst_phy_n"]
to = ["u_reset_ctrl.u_phy_req.stage1"]
reason = "the asynchronous PHY reset pin into the core side's reset request synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_req.stage1", "u_reset_ctrl.u_core_req_phy.stage1"]
reason = "the asynchronous core reset pin into the reset request synchronisers of both domains"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_entry[*].stored"]
to = ["u_dispatch.stage_data", "u_dispatch.stage_last", "u_dispatch.stage_tag", "u_dispatch.stage_tone"]
reason = "FIFO words, loaded on the same clk_phy edge as the write pointer. The word path is bounded to 1176 ps, and the first clk_core edge that uses a word comes two synchroniser stages after the pointer, more than two clk_core periods after the load"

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

# Hold-cell recovery: at most half of release 1.0's 17,545 hold cells, which with the other cells as
# they were is 83,629 - 17,545 + 8,770 placed cells, and no more cell area than 1.0's
[[goal]]
figure = "placed_cells"
max = 74854

[[goal]]
figure = "cell_area_um2"
max = 13167.9
