# laypnr's own options and commands, reached by the layout scripts through these procs

# The tree builder spends skew on timing unless a limit bounds it.
proc cts_options {} {
    list -max_skew $::CTS_MAX_SKEW
}

# Evens out the tree once the banks hang on it.
proc even_clock_tree {} {
    repair_clock_tree -max_slew $::CTS_MAX_SLEW
}

# The post-route repair changes only what misses: registers that meet the hold margin get no
# padding, and no cell moves for shorter wires, so the routed wires around them stay.
proc eco_repair_options {} {
    list -skip_cell_moves -hold_missed_only
}
