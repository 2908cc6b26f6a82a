# Hand-off netlist, parasitics and constraints of the routed level, one mode a session
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final

set mode $::env(SIGNOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Constraints with every clock arrival resolved to numbers
write_sdc -no_timestamp [file join $out_dir ${level}_$mode.sdc]

# Parasitics of the routed wires, from the kit's one set of rules
if {$mode eq "func"} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $out_dir $level.spef]
}
