# Gate netlist of the routed level, without fill and tap cells, for simulation and hand-off
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final

write_verilog -remove_cells [list {*}$FILL_CELLS $TAP_CELL_NAME] [file join $results_dir 6_final.v]
