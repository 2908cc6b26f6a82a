# Planted scan-enable tree failure for the flat timing check: read after csp_top.sdc in shift mode,
# it releases the enable that the top holds and gives it 9,900 ps of clk_core's 10,000 ps shift
# period as input delay, with no reference pin, so that its tree misses setup at the scan-enable
# pins and the tree's own measurement runs.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 9900 [get_ports scan_en]
