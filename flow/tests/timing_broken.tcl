# Placed timing with constraints that must fail: see broken.sdc
source [file join [file dirname [info script]] .. common.tcl]
lappend SDC_FILES [file join $flow_dir tests broken.sdc]
load_stage 3_place
set results_dir [file join $results_dir selftest]
set timing_stage broken
source [file join $flow_dir timing.tcl]
