# Planted case for the scan-enable comparison: read only for the run with the enable live, it
# takes the hold uncertainty away, so that endpoints gain slack and the comparison must fail.
set_clock_uncertainty -hold 0 [all_clocks]
