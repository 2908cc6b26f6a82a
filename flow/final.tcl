set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 5_3_eco
set_dont_use {}

# Fill
# Every row is filled, since the kit's rule deck expects continuous wells.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
save_stage 6_final
