# Planted setup failure for the flat timing check: read after csp_top.sdc, it takes 400 ps of
# clk_core's period as uncertainty, well over the worst setup slack of either level.
set_clock_uncertainty -setup 400 [get_clocks clk_core]
