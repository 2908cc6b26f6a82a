# Top of the channel sounding processor: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the top's own planned 16,000 cells; the partitions are hardened blocks.
cells = 32000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.100
# Gray pointers and asynchronous inputs, bounded by the faster clock's period.
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_phy"]
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_phy"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.045]

# The PHY sits across the radio's channel.
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
load_ff = 8.0

# The weight engine abuts.
[[timing.port]]
name = ["we_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
# The top's share of the 2% rail budget; each partition takes 0.3%.
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clk_phy cycles with a lane's ing_valid high and ing_ready low in the sustained workload, after reset.
[[goal]]
figure = "bench_ingress_stall_cycles"
max = 0

# Outline fixed at RTL freeze: 741.312 x 371.52 um, eight partitions in two rows around the spine.
[[goal]]
figure = "die_area_um2"
max = 275413
