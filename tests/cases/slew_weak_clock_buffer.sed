# Planted slow clock pin: the partition's leaf clock buffer of 36 registers becomes a BUFx2
s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_leaf_26_clk_core (/ BUFx2_ASAP7_75t_L clkbuf_leaf_26_clk_core (/
