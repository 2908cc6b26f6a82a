# Hold slack at the top's scan-enable pins as the ECO stage's live-enable scenes see them, on a routed
# stage with the router's own extraction, for the correlation with the flat timing of the enable's
# tree (make scan-enable-correlation). SE_CORRELATION_EARLY 0 leaves out the flow's early arrival
# (SCAN_ENABLE_EARLY_SDC), which is what the correlation derives.

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "scan-enable correlation: $name is not set"
}

set stage  [setting SE_CORRELATION_STAGE 6_final]
set with_early [setting SE_CORRELATION_EARLY]
set output [setting SE_CORRELATION_TSV]
set limit  [setting SE_CORRELATION_LIMIT 200]
if {$with_early ni {0 1}} { error "scan-enable correlation: SE_CORRELATION_EARLY is 0 or 1, not $with_early" }

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
load_stage $stage
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER
set scenes [live_enable_scenes $with_early]
if {![llength $scenes]} { error "scan-enable correlation: $level names no live scan enable" }
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set pins {}
foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
}
if {![llength $pins]} { error "scan-enable correlation: no scan flop" }

# The pins within the limit of their worst hold slack, one table per corner
foreach scene $scenes {
    set corner [string range $scene [string length shift_] end]
    set ends [find_timing_paths -scene $scene -path_delay min -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -slack_max $limit]
    if {![llength $ends]} { error "scan-enable correlation: no scan-enable pin within $limit ps at $corner" }
    set channel [open ${output}_$corner.tsv.part w]
    puts $channel "stage\t$stage"
    puts $channel "corner\t$corner"
    puts $channel "early\t$with_early"
    puts $channel "limit\t$limit"
    foreach end $ends { puts $channel [format "pin\t%s\t%.4f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]] }
    puts $channel "end\t[llength $ends]"
    close $channel
    file rename -force ${output}_$corner.tsv.part ${output}_$corner.tsv
    puts "scan-enable correlation: $level $stage $corner early $with_early, [llength $ends] pins within $limit ps"
}
