# Scan enable of the top released in mode shift, for timing its tree flat outside the sign-off. Read
# after constraints/csp_top.sdc, whose shift mode holds the enable at 1 (see the comment there).
# The tester runs both clocks at the shift period, so the enable takes its 470 ps port budget on
# clk_phy as well as on clk_core, and each clock's flops are timed against its arrival on their own
# clock, for setup and hold.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival clk_phy]
set_input_delay {*}$outside -max 470 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
# The enable's arrival on one clock into the other clock's flops is the same tester edge, timed on the
# flops' own clock above, so the crossings' bound is taken off these paths for setup; hold across the
# clocks is false already.
set_false_path -setup -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_phy]
set_false_path -setup -from [get_clocks clk_phy] -through [get_ports scan_en] -to [get_clocks clk_core]
