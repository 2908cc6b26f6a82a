set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 5_2_route
set block [ord::get_db_block]
set reports [file join $results_dir reports]
file mkdir $reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER

# Scan enable live in shift mode (common.tcl, live_enable_scenes)
set live_scenes [live_enable_scenes]

# Slack and limits of the loaded layout, per corner; the live-enable scenes give their worst group.
proc eco_figures {} {
    set figures {}
    foreach corner [stage_corners] {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $delay -scene $corner -format slack_only -digits 1 }
            if {![regexp {clk_core\s+(-?[0-9.]+)} $text -> slack]} { error "eco: no $kind slack at $corner" }
            dict set figures "$corner $kind" $slack
        }
    }
    foreach scene $::live_scenes {
        with_output_to_variable text { report_checks -path_delay min -scene $scene -format slack_only -digits 1 }
        set slacks [lmap {match slack} [regexp -all -line -inline {^clk_\w+\s+(-?[0-9.]+)$} $text] { set slack }]
        if {![llength $slacks]} { error "eco: no hold slack in scene $scene" }
        dict set figures "$scene hold" [tcl::mathfunc::min {*}$slacks]
    }
    with_test_controls_released {
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    }
    dict set figures "limit violations" [regexp -all -line {\(VIOLATED\)} $text]
    return $figures
}

proc placement_of {inst} {
    list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Routed parasitics
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
set before [eco_figures]

set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] [placement_of $inst] }
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# Repair
# The margins are the flow's own, so a layout that met them at global route comes through untouched.
global_route -start_incremental
with_test_controls_released { repair_design -slew_margin 10 }
repair_timing -setup -setup_margin $SETUP_MARGIN {*}[eco_repair_options]
repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent 5 {*}[eco_repair_options]

# Cells added, resized or removed
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend added $name
    } elseif {[lindex [dict get $placed $name] 3] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed [expr {[dict size $placed] + [llength $added] - [llength [$block getInsts]]}]

# Legalise the changed cells only
# Every other cell is locked, so the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst getName] in $resized} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets to route again: new ones, and those whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[placement_of $inst] ne [dict get $placed [$inst getName]]} {
            lappend touched $net
            break
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

puts [format "eco: %d cells added, %d resized, %d removed, %d nets to route again" \
    [llength $added] [llength $resized] $removed [llength $touched]]
foreach name [lsort -dictionary $added] { puts "eco: added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort -dictionary $resized] {
    puts "eco: resized $name [lindex [dict get $placed $name] 3] -> [[[$block findInst $name] getMaster] getName]"
}

# Routing of the changes
set drc_report [file join $reports 5_3_eco_drc.rpt]
if {[llength $touched]} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
} else {
    puts "eco: no change, so the routed layout is kept as it is"
    file copy -force [file join $reports 5_2_route_drc.rpt] $drc_report
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "drc violations $violations"
check_antennas -report_file [file join $reports 5_3_eco_antenna.rpt]
save_stage 5_3_eco

# Slack after, on parasitics extracted from the new wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
set after [eco_figures]
puts [format "eco: %-18s %10s %10s" figure before after]
dict for {figure value} $before {
    puts [format "eco: %-18s %10s %10s" $figure $value [dict get $after $figure]]
}

set timing_parasitics extracted
set timing_stage 5_3_eco
source [file join $flow_dir timing.tcl]
