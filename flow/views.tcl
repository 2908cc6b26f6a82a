# Timing view of the placed partition at one corner
source [file join [file dirname [info script]] common.tcl]
set ::timing_views 1
load_stage 3_place

# One corner a session: with several loaded, every view gets the slow clock-to-output.
estimate_parasitics -placement
set corner $::env(SIGNOFF_CORNER)
write_timing_model -library_name ${level}_$corner [file join $results_dir ${level}_$corner.lib]
