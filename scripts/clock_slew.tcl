# Largest transition on every pin of the clock networks of a level at one corner

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "$name is not set"
}

proc progress {text} { puts "[clock format [clock seconds] -format %H:%M:%S] $text"; flush stdout }

# Cell libraries of a corner in the versions the flow reads: the oldest where the kit has two
proc corner_libraries {kit corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain -directory $kit asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { error "no $group $vt library for $corner in $kit" }
            lappend files [lindex $found 0]
        }
    }
    lappend files [file join $kit fakeram_256x64.lib]
}

proc output_pins {instance} {
    set found {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "output"} { lappend found $pin }
    }
    $pins finish
    return $found
}

# A port's pin has no net of its own; its net is the one inside, on the port's terminal.
proc pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} { set net [[$pin term] net] }
    return $net
}

# Leaf pins and ports on the net of a pin, across the hierarchy
proc net_pins {pin} {
    set net [pin_net $pin]
    if {$net eq "NULL"} { return {} }
    set found {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_hierarchical]} { lappend found $other }
    }
    $pins finish
    return $found
}

# Input pins of a buffer, inverter or clock gate with a combinational arc to an output
proc passes_clock {pin} {
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    if {![$cell is_buffer] && ![$cell is_inverter] && ![get_property $instance is_clock_gate]} { return 0 }
    set port [get_name [$pin port]]
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "combinational" && [$arcs from] ne "NULL" && [[$arcs from] bus_name] eq $port} { return 1 }
    }
    return 0
}

# The clock networks from the clock ports: every pin reached through buffers, inverters and clock
# gates, as {pins sinks}
proc clock_network {} {
    set waiting {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend waiting $source }
    }
    set seen [dict create]
    set sinks {}
    foreach pin $waiting { dict set seen $pin 1 }
    while {[llength $waiting]} {
        set driver [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach pin [net_pins $driver] {
            if {[dict exists $seen $pin]} continue
            dict set seen $pin 1
            if {[$pin is_top_level_port]} {
                lappend sinks $pin
            } elseif {[passes_clock $pin]} {
                foreach output [output_pins [$pin instance]] {
                    if {![dict exists $seen $output]} { dict set seen $output 1; lappend waiting $output }
                }
            } elseif {[sta::pin_direction $pin] eq "input"} {
                lappend sinks $pin
            }
        }
    }
    list [dict keys $seen] $sinks
}

# One level at one corner
proc measure_run {level corner} {
    set mode [setting SLEW_MODE func]
    set limit [setting SLEW_LIMIT 60]
    set report_dir [file normalize [setting SLEW_REPORTS]]
    set name slew_${level}_$corner
    file mkdir $report_dir
    set role [dict get {SS slow TT typical FF fast} $corner]
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    set libraries [corner_libraries $kit $corner]
    set netlists {}
    set parasitics {}
    switch $level {
        csp_ant {
            set partition_dir [file normalize [setting SLEW_PARTITION_OUT]]
            lappend netlists [file join $partition_dir layout final.v]
            lappend parasitics {} [file join $partition_dir parasitics $corner.spef]
            set sdc_files [list [file normalize constraints/csp_ant.sdc]]
        }
        csp_top {
            set top_dir [file normalize [setting SLEW_TOP_OUT]]
            lappend netlists [file join $top_dir layout final.v]
            lappend parasitics {} [file join $top_dir parasitics $corner.spef]
            lappend libraries [file normalize [file join [setting SLEW_PARTITION_VIEWS] csp_ant_$corner.lib]]
            set sdc_files [list [file normalize constraints/csp_top.sdc]]
        }
        flat {
            set top_dir [file normalize [setting SLEW_TOP_OUT]]
            set partition_dir [file normalize [setting SLEW_PARTITION_OUT]]
            lappend netlists [file join $top_dir layout final.v] [file join $partition_dir layout final.v]
            lappend parasitics {} [file join $top_dir parasitics $corner.spef]
            foreach index {0 1 2 3 4 5 6 7} {
                lappend parasitics u_ant$index [file join $partition_dir parasitics $corner.spef]
            }
            set sdc_files [list [file normalize constraints/csp_top.sdc]]
        }
        default { error "unknown level $level (csp_ant, csp_top or flat)" }
    }
    set missing {}
    foreach file [lsort -unique [concat $libraries $netlists [dict values $parasitics] $sdc_files]] {
        if {![file readable $file]} { lappend missing $file }
    }
    if {[llength $missing]} { error "missing input: [join $missing {, }]" }

    # Design
    # The kit's SIMPLE libraries have timing groups on output pins, and a warning for each one
    # would bury the rest of the log.
    suppress_msg 1212
    progress "reading $level at $corner"
    foreach library $libraries { read_liberty $library }
    foreach netlist $netlists { read_verilog $netlist }
    link_design [expr {$level eq "csp_ant" ? "csp_ant" : "csp_top"}]
    set unbound {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} { dict incr unbound [get_property $instance ref_name] }
    }
    if {[dict size $unbound]} { error "cells without a timing view: $unbound" }
    foreach {path spef} $parasitics {
        if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
    }

    # Clocks of the main mode
    # The port budgets change no transition, so the SDC is read as before the tree, which spares the
    # search for the mean clock arrival over every register. The clocks are propagated afterwards.
    foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        set ::$variable $value
        set ::env($variable) $value
    }
    set ::clock_tree_built 0
    foreach file $sdc_files { read_sdc $file }
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

    # Clock networks
    progress "tracing the clock networks"
    lassign [clock_network] pins sinks
    set registers [dict create]
    foreach pin [all_registers -clock_pins] { dict set registers $pin 1 }
    set reached [dict create]
    foreach pin $sinks { dict set reached $pin 1 }
    set clocked [llength [lmap pin $sinks { if {![dict exists $registers $pin]} continue; set pin }]]
    set other [lmap pin $sinks { if {[dict exists $registers $pin]} continue; get_full_name $pin }]
    set unreached [lmap pin [dict keys $registers] { if {[dict exists $reached $pin]} continue; get_full_name $pin }]

    progress "slew of [llength $pins] pins"
    set slews {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
        lappend slews [list $slew [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over [llength [lmap entry $slews { if {[lindex $entry 0] <= $limit} continue; set entry }]]
    set worst [expr {[llength $slews] ? [format %.1f [lindex $slews 0 0]] : "-"}]

    # Report
    set report [open [file join $report_dir $name.rpt] w]
    puts $report "Clock slew of $level at $corner ($role), mode $mode, limit $limit ps"
    puts $report ""
    foreach netlist $netlists { puts $report "netlist      $netlist" }
    foreach {path spef} $parasitics { puts $report "parasitics   $spef[expr {$path eq {} ? {} : " at $path"}]" }
    puts $report ""
    puts $report "Clocks: [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
    puts $report "Clock network pins: [llength $pins], of which $clocked register, bank and partition clock pins"
    if {[llength $other]} {
        puts $report "Other pins on clock nets: [llength $other] ([join [lrange $other 0 9] {, }])"
    }
    if {[llength $unreached]} {
        puts $report "Register clock pins not reached from a clock port: [llength $unreached] ([join [lrange $unreached 0 9] {, }])"
    }
    puts $report "Largest transition: $worst ps, pins over $limit ps: $over"
    puts $report ""
    puts $report [format "%10s  %s" "slew (ps)" pin]
    foreach entry [lrange $slews 0 19] { puts $report [format "%10.1f  %s" {*}$entry] }

    set failures {}
    if {!$clocked} { lappend failures "no register clock pin found" }
    if {[llength $unreached]} { lappend failures "[llength $unreached] register clock pins not reached from a clock port" }
    if {$over} { lappend failures "$over pins over $limit ps, worst $worst ps at [lindex $slews 0 1]" }
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    puts $report ""
    puts $report "clock slew $level $corner $verdict"
    close $report
    set summary [open [file join $report_dir $name.tsv] w]
    puts $summary [join [list $level $corner $worst $over $clocked [lindex $slews 0 1] $verdict] \t]
    close $summary
    puts "clock slew $level $corner $verdict"
    return [expr {![llength $failures]}]
}

# Table of all runs
proc summarize {runs} {
    set report_dir [file normalize [setting SLEW_REPORTS]]
    set limit [setting SLEW_LIMIT 60]
    set failures {}
    set report [open [file join $report_dir clock_slew.rpt] w]
    puts $report "Clock slew on the clock networks at every corner, limit $limit ps"
    puts $report ""
    puts $report [format "%-8s %-6s %9s %6s %8s  %s" level corner "worst ps" over clocked "worst pin"]
    foreach run $runs {
        lassign [split $run :] level corner
        set file [file join $report_dir slew_${level}_$corner.tsv]
        if {![file readable $file]} {
            lappend failures "$level $corner: no result (the run did not finish)"
            puts $report [format "%-8s %-6s %9s" $level $corner "no result"]
            continue
        }
        set channel [open $file r]
        set fields [split [string trimright [read $channel] \n] \t]
        close $channel
        if {[llength $fields] != 7} { error "$file: unparsed line '[join $fields { }]'" }
        lassign $fields - - worst over clocked pin verdict
        puts $report [format "%-8s %-6s %9s %6s %8s  %s" $level $corner $worst $over $clocked $pin]
        if {$verdict ne "PASS"} { lappend failures "$level $corner $verdict" }
    }
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    puts $report ""
    puts $report "clock slew $verdict"
    close $report
    puts "clock slew $verdict"
    return [expr {![llength $failures]}]
}

sta::set_thread_count [setting STA_THREADS 4]
if {[catch {
    if {[info exists ::env(SLEW_LEVEL)]} {
        set passed [measure_run [setting SLEW_LEVEL] [setting SLEW_CORNER]]
    } else {
        set passed [summarize [setting SLEW_RUNS]]
    }
} message]} {
    puts stderr $::errorInfo
    if {[info exists ::env(SLEW_LEVEL)]} {
        set stem [file join [file normalize [setting SLEW_REPORTS]] slew_$::env(SLEW_LEVEL)_[setting SLEW_CORNER ""]]
        set channel [open $stem.rpt a]
        puts $channel "\nclock slew $::env(SLEW_LEVEL) [setting SLEW_CORNER {}] FAIL: $message"
        close $channel
    }
    puts "clock slew FAIL: $message"
    exit 1
}
exit [expr {!$passed}]
