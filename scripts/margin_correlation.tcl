# Per-endpoint slack of a routed stage under one of the flow's parasitic models, one corner a session

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "margin correlation: $name is not set"
}

set model  [setting CORRELATION_MODEL]
set delay  [setting CORRELATION_DELAY]
set output [setting CORRELATION_TSV]
set stage  [setting CORRELATION_STAGE 6_final]
if {$model ni {placement global_route global_route_fresh extracted signoff}} {
    error "margin correlation: no parasitic model $model"
}
if {$delay ni {min max}} { error "margin correlation: CORRELATION_DELAY is min or max, not $delay" }

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
if {[llength [stage_corners]] != 1} { error "margin correlation: one corner a session, not [stage_corners]" }
set corner [stage_corners]
load_stage $stage
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER

# Parasitics
switch $model {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        # On a routed layout the router keeps every net's stored global route and routes none of
        # them again, so the estimate reads the routes of the global route stage as the ECO left them.
        global_route -verbose
        estimate_parasitics -global_routing
    }
    global_route_fresh {
        # Wires and stored routes are dropped first, so that every net is routed anew on the final
        # placement.
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $net clearGuides
        }
        global_route -verbose
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    }
    signoff {
        set spef [setting CORRELATION_SPEF]
        if {![file readable $spef]} { error "margin correlation: no SPEF at $spef" }
        read_spef $spef
    }
}

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "margin correlation: no count of unannotated drivers in\n$text"
}

# Worst path to each endpoint
set worst {}
foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [$end check_role]]
    }
}
if {![dict size $worst]} { error "margin correlation: $model gives no $delay endpoint at $corner" }

# Table
set channel [open $output.part w]
puts $channel "model\t$model"
puts $channel "level\t$level"
puts $channel "stage\t$stage"
puts $channel "corner\t$corner"
puts $channel "delay\t$delay"
puts $channel "unannotated\t$unannotated"
dict for {pin entry} $worst {
    lassign $entry slack role
    puts $channel [format "endpoint\t%s\t%.4f\t%s" $pin [expr {$slack * 1e12}] $role]
}
puts $channel "end\t[dict size $worst]"
close $channel
file rename -force $output.part $output
puts "margin correlation: $level $stage $corner $delay $model, [dict size $worst] endpoints, $unannotated drivers unannotated"
