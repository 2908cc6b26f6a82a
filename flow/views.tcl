# Timing view of the routed partition at one corner
set ::timing_views 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final

# Arcs count from the pins, so the views carry no driving cell of the SDC's.
set_drive 0 [all_inputs]

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(SIGNOFF_CORNER)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    # Views for hand-off take the sign-off's own parasitics of this corner, so that they time the
    # ports as the sign-off did.
    if {![file readable $::env(VIEW_SPEF)]} { error "views: no sign-off parasitics at $::env(VIEW_SPEF)" }
    read_spef $::env(VIEW_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
}
write_timing_model -library_name ${level}_$corner [file join $results_dir ${level}_$corner.lib]
