set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final

# Routed abstract for the top
# Occupied layers are blocked whole, since the top never routes over a partition below M7.
write_abstract_lef -bloat_occupied_layers [file join $results_dir $level.lef]
