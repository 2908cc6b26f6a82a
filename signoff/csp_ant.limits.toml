# Antenna partition of the channel sounding processor: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the partition's planned 26,000 cells.
cells = 52000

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

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
# The partition's share of the 2% rail budget; the top takes 1.7%.
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# A 3,984-tone reply of back-to-back tones, first tone in to last correlation sum out.
[[goal]]
figure = "bench_reply_cycles"
max = 4100

# Outline fixed at RTL freeze: 165.024 x 140.4 um, 53% starting utilisation with twelve banks.
[[goal]]
figure = "die_area_um2"
max = 23170
