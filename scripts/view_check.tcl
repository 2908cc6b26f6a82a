# Hand-off timing views of csp_top against the routed top, port group by port group

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "$name is not set"
}

proc progress {text} { puts "[clock format [clock seconds] -format %H:%M:%S] $text"; flush stdout }

proc read_lines {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    split [string trimright $text \n] \n
}

proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc require {files} {
    set missing {}
    foreach file $files {
        if {![file readable $file]} { lappend missing $file }
    }
    if {[llength $missing]} { error "missing input: [join $missing {, }]" }
}

# The sign-off writes its constraints in ns and fF, and the libraries here count in ps. A period
# read back outside 100 ps to 100 ns means the file was written in other units.
proc read_sdc_ns {file} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $file
    set_cmd_units -time ps -capacitance fF
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        if {$period < 100 || $period > 100000} { error "$file gives [get_name $clock] a period of $period ps; is it in ns?" }
    }
}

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

# The SEQ libraries are read without the clock gates' arc condition on SE, as sign-off's timing
# reads them.
proc without_gate_condition {file dir} {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }
    regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy [file join $dir [regsub {\.gz$} [file tail $file] {}]]
    set channel [open $copy wb]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch { uplevel 1 $script } message]
    set text [sta::redirect_string_end]
    if {$status} { error $message }
    return $text
}

# A port's pin has no net of its own; its net is the one inside, on the port's terminal.
proc pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} { set net [[$pin term] net] }
    return $net
}

proc has_loads {pin} {
    set net [pin_net $pin]
    if {$net eq "NULL"} { return 0 }
    set pins [$net connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other eq $pin} continue
        set direction [sta::pin_direction $other]
        if {[$other is_top_level_port] ? $direction eq "output" : ($direction eq "input" && ![$other is_hierarchical])} { incr loads }
    }
    $pins finish
    return $loads
}

# Unannotated drivers that have loads; dangling outputs have no wire to extract
proc unannotated_drivers {} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    set counted {}
    set section ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
            set expected(full) $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            set expected(partial) $count
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {![llength $pin] && [llength [get_ports -quiet $name]]} { set pin [sta::get_port_pin [get_ports $name]] }
            if {![llength $pin]} { error "report_parasitic_annotation names an unknown pin: $name" }
            if {$section eq "partial" || [has_loads $pin]} { lappend counted "$section $name" }
            incr listed($section)
        } else {
            error "report_parasitic_annotation: unparsed line '$line'"
        }
    }
    foreach section {full partial} {
        if {![info exists expected($section)]} { error "report_parasitic_annotation printed no $section count" }
        if {![info exists listed($section)]} { set listed($section) 0 }
        if {$listed($section) != $expected($section)} {
            error "report_parasitic_annotation lists $listed($section) of $expected($section) $section drivers"
        }
    }
    return $counted
}

# Port bits of each group, and a check that every port but the clocks is in exactly one
proc group_ports {} {
    global port_groups
    set members {}
    set owner {}
    foreach {group direction patterns} $port_groups {
        set names {}
        foreach port [get_ports -quiet $patterns] {
            set name [get_full_name $port]
            if {[dict exists $owner $name]} { error "port $name is in both [dict get $owner $name] and $group" }
            if {[get_property $port direction] ne $direction} { error "port $name of $group is not an $direction" }
            dict set owner $name $group
            lappend names $name
        }
        if {![llength $names]} { error "no port matches the group $group ($patterns)" }
        dict set members $group [lsort -dictionary $names]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {clk_core clk_phy} && ![dict exists $owner $name]} { error "port $name is in no group" }
    }
    return $members
}

# Worst slack through a port pin in ps, or - where no constrained path passes it. A port held
# by case analysis starts no path, although the timer still gives its pin a slack.
proc port_slack {name side} {
    set pin [sta::get_port_pin [get_ports $name]]
    if {[sta::pin_case_logic_value $pin] in {0 1}} { return - }
    set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return - }
    format %.2f $slack
}

# Worst path from or to a port that ends at a register's check or at a port, as {slack report
# skipped}. A path that a constant stops inside the block still ends under the resets'
# set_max_delay, at an inner pin without a check, and is skipped: the view has no arc for it.
proc register_path {direction name side} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $end [get_ports $name] -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    set skipped 0
    foreach path $paths {
        if {[$path is_path_delay] && [$path target_clk] eq "NULL" && ![$path is_output_delay]} {
            incr skipped
            continue
        }
        # The next search frees these paths, so the report is written now.
        set options {-format full_clock_expanded -fields {slew cap} -digits 2}
        sta::parse_report_path_options report_checks options full 0
        set text [captured { sta::report_path_ends [list $path] }]
        return [list [format %.2f [sta::time_sta_ui [$path slack]]] $text $skipped]
    }
    if {$skipped} { error "the $skipped worst paths $end $name all end at inner pins" }
    list - "" 0
}

# Slack of each port bit, and the worst path of each group in full for checking by hand
proc port_slacks {report tsv members} {
    global port_groups
    set slacks {}
    set details {}
    foreach {group direction patterns} $port_groups {
        foreach {side check} {max setup min hold} {
            set names [dict get $members $group]
            set values {}
            foreach name $names { dict set values $name [port_slack $name $side] }

            # The pin's slack must be that of the worst path, unless that path ends at an inner pin.
            # Then each port of the group is taken by its paths, which is slow but rare.
            set ranked [lsort -real -index 1 [lmap {name slack} $values { if {$slack eq "-"} continue; list $name $slack }]]
            set text ""
            set note ""
            if {[llength $ranked]} {
                lassign [lindex $ranked 0] at worst
                lassign [register_path $direction $at $side] slack text skipped
                if {$skipped} {
                    set inner 0
                    foreach name $names {
                        if {[dict get $values $name] eq "-"} continue
                        lassign [register_path $direction $name $side] slack path count
                        dict set values $name $slack
                        incr inner $count
                    }
                    set ranked [lsort -real -index 1 [lmap {name slack} $values { if {$slack eq "-"} continue; list $name $slack }]]
                    lassign [lindex $ranked 0] at worst
                    lassign [register_path $direction $at $side] slack text skipped
                    set note "; $inner paths ending at inner pins left out"
                } elseif {$slack eq "-" || abs($slack - $worst) > 0.05} {
                    error "$group $check: $at has a slack of $worst ps, its worst path $slack ps"
                }
            } else {
                lassign {- ""} worst at
            }
            set count [llength [lmap {name slack} $values { if {$slack eq "-"} continue; set name }]]
            puts $report [format "%-14s %-5s worst %9s ps at %-20s %d of %d ports with paths%s" \
                $group $check $worst $at $count [llength $names] $note]
            dict for {name slack} $values { dict set slacks $name $check $slack }
            if {$text ne ""} { lappend details "Worst $check path of $group\n\n$text" }
        }
    }
    dict for {name checks} $slacks {
        puts $tsv [join [list port $name [dict get $checks setup] [dict get $checks hold]] \t]
    }
    foreach detail $details {
        puts $report ""
        puts $report $detail
    }
}

# Constraints of the wrapper from the sign-off's own. Port budgets that count from a reference
# register's clock arrival become plain external delays: an input's arrives that register's
# latency later, and an output's is needed that latency later. OpenSTA takes the late arrival at
# the reference pin for -max and the early one for -min, on inputs and outputs alike. The
# wrapper's clocks stay propagated, which puts the port's driving cell between the clock edge
# and the view's clock pin, as the reference latency counts it. Constraints on pins inside the
# block are already in the view's arcs.
proc wrapper_constraints {sdc_file latencies report} {
    set text [join [read_lines $sdc_file] \n]
    regsub -all {\\\n\s*} $text { } text
    set kept {}
    set dropped {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set command [lindex [split $line] 0]
        switch -- $command {
            set_input_delay - set_output_delay {
                if {![regexp {^\S+ (-?[0-9.]+) (.*)$} $line -> value rest]} { error "unparsed line '$line'" }
                if {[regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
                    set rest "$before$after"
                    if {[regexp -- {-max\M} $rest]} {
                        set latency [lindex [dict get $latencies $pin] 0]
                    } elseif {[regexp -- {-min\M} $rest]} {
                        set latency [lindex [dict get $latencies $pin] 1]
                    } else {
                        error "reference pin without -min or -max: '$line'"
                    }
                    set latency [expr {$latency / 1000.0}]
                    set value [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
                }
                if {[regexp {get_(pins|cells|nets)} $rest]} { error "port delay on an inner object: '$line'" }
                lappend kept [format "%s %.6f %s" $command $value $rest]
            }
            create_clock - set_clock_uncertainty - set_propagated_clock - set_clock_latency - set_clock_groups -
            set_case_analysis - set_driving_cell - set_input_transition - set_load -
            set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {
                if {[regexp {get_(pins|cells|nets)|current_design} $line]} {
                    dict incr dropped "$command on inner objects"
                } else {
                    lappend kept $line
                }
            }
            set_timing_derate {
                # The view's setup and hold arcs carry the grade's derates and its clock-to-output
                # arcs do not. A cell delay derate leaves check arcs alone, so the global ones are
                # kept and act on the clock-to-output arcs only.
                if {[regexp {get_(lib_cells|cells|pins|nets)} $line]} {
                    dict incr dropped "$command on inner objects"
                } else {
                    lappend kept $line
                }
            }
            current_design - set_max_transition - set_max_capacitance - set_max_fanout - set_operating_conditions {
                dict incr dropped $command
            }
            default { error "$sdc_file: unparsed command '$command'" }
        }
    }
    puts $report "Wrapper constraints: [llength $kept] commands kept"
    dict for {what count} $dropped { puts $report "  left out: $count $what" }
    return $kept
}

proc time_routed {corner} {
    global report_dir top_dir
    set report [open [file join $report_dir view_routed_$corner.rpt] w]
    set failures {}
    puts $report "Routed csp_top, mode func, corner $corner"
    puts $report ""

    # Inputs
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    set copies [file join $report_dir view_libraries]
    file mkdir $copies
    set libraries {}
    foreach file [corner_libraries $kit $corner] {
        if {[string match *_SEQ_* [file tail $file]]} { set file [without_gate_condition $file $copies] }
        lappend libraries $file
    }
    set partition_view [file join [setting VIEW_PARTITION_VIEWS] csp_ant_$corner.lib]
    set netlist [file join $top_dir layout final.v]
    set spef [file join $top_dir parasitics $corner.spef]
    set sdc [file join $top_dir timing func $corner effective.sdc]
    require [concat $libraries [list $partition_view $netlist $spef $sdc]]
    foreach {label file} [list "partition view" $partition_view netlist $netlist parasitics $spef constraints $sdc] {
        puts $report [format "%-15s %s (%s)" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
    }

    # Design
    suppress_msg 1212
    progress "reading the routed top"
    foreach library $libraries { read_liberty $library }
    read_liberty $partition_view
    read_verilog $netlist
    link_design csp_top
    set unbound {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} { dict incr unbound [get_property $instance ref_name] }
    }
    if {[dict size $unbound]} { error "cells without a timing view: $unbound" }
    set partitions [llength [get_cells -quiet -filter "ref_name == csp_ant" *]]
    puts $report "Linked csp_top with [llength [sta::network_leaf_instances]] cells, $partitions partitions by their view"
    if {$partitions != 8} { lappend failures "$partitions partitions linked, 8 expected" }
    set members [group_ports]

    # The sign-off's constraints as it read them, reference pins resolved. They go ahead of the
    # parasitics, since a load set after the first delay calculation is not seen.
    progress "reading constraints"
    read_sdc_ns $sdc
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    progress "reading parasitics"
    read_spef $spef
    set unannotated [unannotated_drivers]
    puts $report "Unannotated drivers with loads: [llength $unannotated]"
    foreach entry [lrange $unannotated 0 19] { puts $report "  $entry" }
    if {[llength $unannotated]} { lappend failures "[llength $unannotated] unannotated drivers" }

    puts $report ""

    # Reference registers
    progress "timing"
    sta::worst_slack_cmd max
    set references {}
    foreach line [read_lines $sdc] {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $pin $clock
        }
    }
    if {![dict size $references]} { error "$sdc names no reference pin" }
    set latencies {}
    puts $report "Reference registers (clock latency in ps, late and early)"
    dict for {pin clock} $references {
        set object [get_pins $pin]
        set late [get_property $object arrival_max_rise]
        set early [get_property $object arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || $late <= 0 || $early <= 0} {
            error "no clock arrival at the reference pin $pin"
        }
        dict set latencies $pin [list $late $early]
        puts $report [format "  %-8s %-50s %8.2f %8.2f" $clock $pin $late $early]
    }
    puts $report ""

    set commands [wrapper_constraints $sdc $latencies $report]
    set header "# Generated by scripts/view_check.tcl from $sdc, with the reference latencies of the routed top"
    write_file [file join $report_dir view_wrapper_$corner.sdc] [join [concat [list $header] $commands] \n]\n
    puts $report ""

    # Slack by port
    set tsv [open [file join $report_dir view_routed_$corner.tsv] w]
    dict for {pin latency} $latencies { puts $tsv [join [list reference [dict get $references $pin] $pin {*}$latency] \t] }
    port_slacks $report $tsv $members

    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    puts $tsv "verdict\t$verdict"
    close $tsv
    puts $report ""
    puts $report "view check routed $corner $verdict"
    close $report
    puts "view check routed $corner $verdict"
    return [expr {![llength $failures]}]
}

# Verilog of one instance of the view, with every pin on a port of the same name
proc wrapper_netlist {cell file} {
    set ports {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [get_property $port direction]
        if {$direction in {power ground}} continue
        if {$direction ni {input output}} { error "view pin [$port name] is $direction" }
        set name [$port name]
        set range ""
        if {[$port is_bus]} {
            if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} { error "bus [$port bus_name] has no range" }
            set range "\[$from:$to\] "
        }
        lappend ports $name
        lappend declarations "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set text "// Generated by scripts/view_check.tcl: one instance of the hand-off view [get_full_name $cell]\n"
    append text "module csp_top_wrapper ([join $ports {, }]);\n"
    append text "[join $declarations \n]\n"
    append text "    csp_top u_view ([join $connections {, }]);\n"
    append text "endmodule\n"
    write_file $file $text
}

proc time_view {corner} {
    global report_dir
    set report [open [file join $report_dir view_view_$corner.rpt] w]
    puts $report "Hand-off view of csp_top in a wrapper, mode func, corner $corner"
    puts $report ""

    # Inputs
    set view [file join [setting VIEW_HANDOFF] csp_top_$corner.lib]
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    set drivers [lindex [lsort [glob -nocomplain -directory $kit asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
    set sdc [file join $report_dir view_wrapper_$corner.sdc]
    require [list $view $drivers $sdc]
    foreach {label file} [list view $view "driving cells" $drivers constraints $sdc] {
        puts $report [format "%-15s %s (%s)" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
    }

    # Wrapper
    progress "reading the view"
    read_liberty $view
    read_liberty $drivers
    set cell [get_lib_cells -quiet */csp_top]
    if {[llength $cell] != 1} { error "$view holds no single cell csp_top" }
    set netlist [file join $report_dir view_wrapper_$corner.v]
    wrapper_netlist $cell $netlist
    read_verilog $netlist
    link_design csp_top_wrapper
    set members [group_ports]
    read_sdc_ns $sdc
    set_operating_conditions -analysis_type on_chip_variation
    puts $report ""

    progress "timing"
    set tsv [open [file join $report_dir view_view_$corner.tsv] w]
    port_slacks $report $tsv $members
    puts $tsv "verdict\tPASS"
    close $tsv
    puts $report ""
    puts $report "view check view $corner PASS"
    close $report
    puts "view check view $corner PASS"
    return 1
}

# {port {setup hold}} and the verdict of one session's tsv
proc session_slacks {file} {
    if {![file readable $file]} { error "no result $file (the session did not finish)" }
    set slacks {}
    set verdict ""
    foreach line [read_lines $file] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            port {
                if {[llength $fields] != 4} { error "$file: unparsed line '$line'" }
                dict set slacks [lindex $fields 1] [lrange $fields 2 3]
            }
            reference {}
            verdict { set verdict [join [lrange $fields 1 end]] }
            default { error "$file: unparsed line '$line'" }
        }
    }
    if {$verdict eq ""} { error "$file: no verdict" }
    list $slacks $verdict
}

proc group_of {name} {
    global port_groups
    foreach {group direction patterns} $port_groups {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group } }
    }
    error "port $name is in no group"
}

# Comparison of the view with the routed top, group by group
proc summarize {corners} {
    global report_dir port_groups tolerance
    set failures {}
    set rows {}
    set notes {}
    set one_sided {}
    foreach corner $corners {
        set sides {}
        foreach side {routed view} {
            if {[catch { lassign [session_slacks [file join $report_dir view_${side}_$corner.tsv]] slacks verdict } message]} {
                lappend failures "$corner $side: $message"
                continue
            }
            if {$verdict ne "PASS"} { lappend failures "$corner $side $verdict" }
            dict set sides $side $slacks
        }
        if {[dict size $sides] != 2} continue
        set routed [dict get $sides routed]
        set view [dict get $sides view]
        if {[lsort [dict keys $routed]] ne [lsort [dict keys $view]]} {
            lappend failures "$corner: the view's ports differ from the routed top's"
            continue
        }
        foreach {group direction patterns} $port_groups {
            foreach check {setup hold} index {0 1} {
                set worst [dict create routed - view -]
                set only {routed {} view {}}
                set gaps {}
                dict for {name pair} $routed {
                    if {[group_of $name] ne $group} continue
                    set values [dict create routed [lindex $pair $index] view [lindex [dict get $view $name] $index]]
                    dict for {side value} $values {
                        if {$value eq "-"} continue
                        if {[dict get $worst $side] eq "-" || $value < [dict get $worst $side]} { dict set worst $side $value }
                    }
                    if {([dict get $values routed] eq "-") != ([dict get $values view] eq "-")} {
                        dict lappend only [expr {[dict get $values routed] eq "-" ? "view" : "routed"}] $name
                    } elseif {[dict get $values routed] ne "-"} {
                        lappend gaps [list $name [expr {[dict get $values view] - [dict get $values routed]}]]
                    }
                }
                # The fast corner is the hold corner; its setup is only reported. The resets are only
                # reported too: the block bounds them by a maximum delay that ignores clock latency,
                # which no Liberty check arc carries, so the view's reset arcs count the capture
                # clock's latency that the bound leaves out.
                set judged [expr {($corner ne "FF" || $check eq "hold") && $group ne "resets"}]
                set view_worst [dict get $worst view]
                set routed_worst [dict get $worst routed]
                set change -
                set status ok
                if {$view_worst ne "-" && $routed_worst ne "-"} {
                    set change [format %+.1f [expr {$view_worst - $routed_worst}]]
                    if {$change > $tolerance} {
                        set status [expr {$judged ? "FAIL" : "reported"}]
                        if {$judged} { lappend failures "$group $corner $check: view $change ps more optimistic than routed" }
                    }
                } elseif {$view_worst ne "-" || $routed_worst ne "-"} {
                    set status FAIL
                    lappend failures "$group $corner $check: paths in the [expr {$view_worst eq "-" ? "routed top" : "view"}] only"
                } else {
                    set status none
                }
                foreach side {routed view} {
                    set names [dict get $only $side]
                    if {![llength $names]} continue
                    set status FAIL
                    lappend failures "$group $corner $check: [llength $names] ports with paths in the $side side only"
                    lappend one_sided "$group $corner $check, paths in the $side side only: [join [lrange $names 0 9] { }]"
                }
                if {[llength $gaps]} {
                    set gaps [lsort -real -index 1 $gaps]
                    lassign [lindex $gaps 0] low_at low
                    lassign [lindex $gaps end] high_at high
                    lappend notes [format "%-14s %-2s %-5s %+7.1f ps (%s) to %+7.1f ps (%s)" $group $corner $check $low $low_at $high $high_at]
                }
                set shown [lmap value [list $view_worst $routed_worst] { expr {$value eq "-" ? "-" : [format %+.1f $value]} }]
                lappend rows [list $group $corner $check {*}$shown $change $status]
            }
        }
    }

    set report [open [file join $report_dir view_check.rpt] w]
    set tsv [open [file join $report_dir view_check.tsv] w]
    puts $report "Hand-off views of csp_top against the routed top, mode func (worst slack in ps)"
    puts $report ""
    puts $report [format "%-14s %-6s %-5s %9s %9s %12s  %s" group corner check view routed "view-routed" status]
    foreach row $rows {
        puts $report [format "%-14s %-6s %-5s %9s %9s %12s  %s" {*}$row]
        puts $tsv [join $row \t]
    }
    puts $report ""
    puts $report "A view more optimistic than the routed top by over $tolerance ps fails at SS (setup and hold) and FF (hold)."
    puts $report "The resets are reported only: their bound is set_max_delay -ignore_clock_latency, which the view cannot carry."
    foreach line $one_sided { puts $report $line }
    puts $report ""
    puts $report "View minus routed slack port by port, from the most pessimistic port to the most optimistic:"
    foreach note $notes { puts $report "  $note" }
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    puts $tsv "verdict\t$verdict"
    close $tsv
    puts $report ""
    puts $report "view check $verdict"
    close $report
    puts "view check $verdict"
    return [expr {![llength $failures]}]
}

# Port groups in func mode, each with the direction of its ports
set port_groups {
    ing_inputs    input  {ing_valid* ing_data* ing_tone* ing_tag* ing_last*}
    ing_outputs   output {ing_ready*}
    we_inputs     input  {we_req_valid we_req_tag* we_egr_ready}
    we_outputs    output {we_req_ready we_egr_valid we_egr_data* we_egr_stale we_egr_last}
    resets        input  {rst_core_n rst_phy_n}
    scan_inputs   input  {scan_in*}
    scan_outputs  output {scan_out*}
    test_controls input  {scan_en test_mode}
}
set tolerance [setting VIEW_TOLERANCE 5.0]

if {[catch {
    sta::set_thread_count [setting STA_THREADS 4]
    set report_dir [file normalize [setting VIEW_REPORTS]]
    file mkdir $report_dir
    if {[info exists ::env(VIEW_SIDE)]} {
        set side [setting VIEW_SIDE]
        set corner [setting VIEW_CORNER]
        switch $side {
            routed {
                set top_dir [file normalize [setting VIEW_TOP_OUT]]
                set passed [time_routed $corner]
            }
            view { set passed [time_view $corner] }
            default { error "unknown VIEW_SIDE $side" }
        }
    } else {
        set passed [summarize [setting VIEW_CORNERS]]
    }
} message]} {
    puts stderr $::errorInfo
    if {[info exists side] && [info exists corner]} {
        set stem [file join $report_dir view_${side}_$corner]
        foreach {suffix line} [list .rpt "\nview check $side $corner FAIL: $message" .tsv "verdict\tFAIL: $message"] {
            set channel [open $stem$suffix a]
            puts $channel $line
            close $channel
        }
    }
    puts "view check FAIL: $message"
    exit 1
}
exit [expr {!$passed}]
