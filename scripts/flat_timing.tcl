# Flat timing of csp_top with its eight partitions read from their own netlist and parasitics

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "$name is not set"
}

proc progress {text} { puts "[clock format [clock seconds] -format %H:%M:%S] $text"; flush stdout }

proc ps {seconds} { format %+.1f [expr {$seconds * 1e12}] }

proc read_lines {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    split [string trimright $text \n] \n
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

# The kit's clock gates give their CLK to GCLK fall arc the condition "(ENA) + (!ENA * SE)", which the
# timer takes as false once SE is held at 1. That leaves every gated register unclocked in shift
# mode, so the SEQ libraries are read from copies without the condition, as sign-off's timing does.
proc without_gate_condition {file dir} {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }
    set dropped [regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set copy [file join $dir [regsub {\.gz$} [file tail $file] {}]]
    set channel [open $copy wb]
    puts -nonewline $channel $text
    close $channel
    list $copy $dropped
}

# Text that a command prints, for parsing
proc captured {script} {
    sta::redirect_string_begin
    set status [catch { uplevel 1 $script } message]
    set text [sta::redirect_string_end]
    if {$status} { error $message }
    return $text
}

# Unannotated drivers, as {dangling counted}
proc annotation_check {report} {
    set text [captured { report_parasitic_annotation -report_unannotated }]
    set dangling {}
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
            if {$section eq "full" && ![has_loads $pin]} {
                lappend dangling $name
            } else {
                lappend counted "$section $name"
            }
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
    puts $report "Unannotated drivers: [llength $counted] with loads, [llength $dangling] dangling outputs"
    foreach entry [lrange $counted 0 49] { puts $report "  $entry" }
    list $dangling $counted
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

# check_setup findings, as {heading count} pairs; every line must be a heading or a listed name
proc setup_check {report} {
    set text [captured { check_setup -verbose }]
    set findings {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
            lappend findings [list $what $count]
            puts $report "check_setup: $count $what"
        } elseif {[llength $findings] && [regexp {^\s+\S} $line]} {
            if {[incr shown([llength $findings])] <= 20} { puts $report "  [string trim $line]" }
        } else {
            error "check_setup: unparsed line '$line'"
        }
    }
    if {![llength $findings]} { puts $report "check_setup: clean" }
    return $findings
}

# Worst slack and failing endpoints at the top and inside the partitions, as
# {level {slack pin failing}}. An endpoint fails as the timer counts it (sta::endpoint_violation_count):
# with its slack below zero by more than the timer's tolerance of 1 fs, so that a slack of -0.9 fs,
# which the timer takes as zero, is not counted here either.
proc level_slacks {side} {
    set property [dict get {max slack_max min slack_min} $side]
    set levels [dict create top {{} {} 0} partitions {{} {} 0}]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        set name [get_full_name $pin]
        set level [expr {[regexp {^u_ant[0-7]/} $name] ? "partitions" : "top"}]
        lassign [dict get $levels $level] worst at failing
        if {[sta::time_ui_sta $slack] < -1e-15} { incr failing }
        if {$worst eq "" || $slack < $worst} { lassign [list $slack $name] worst at }
        dict set levels $level [list $worst $at $failing]
    }
    return $levels
}

# Worst paths with full detail, one per endpoint. report_checks would give an endpoint one path for
# each clock that reaches it, so the path ends are found first and reported as they are.
proc worst_paths {report side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$count - 1}]]
    set options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
    sta::parse_report_path_options report_checks options full 0
    set text [captured { sta::report_path_ends $ends }]
    set shown [regexp -all -line {^Startpoint: } $text]
    if {$shown != [llength $ends]} { error "the path report holds $shown of [llength $ends] paths" }
    puts $report $text
}

# Scan-enable tree in shift mode, from the port to every scan-enable pin: its latency after the
# port's own arrival, the worst slew at its pins, and setup and hold slack at the shift period. Each
# pin's hold slack goes to pins_file, and each clock's mean arrival over all registers and over the
# top's alone to the report, for the flow's correlation (make scan-enable-correlation).
proc scan_enable_tree {report pins_file} {
    set port [get_ports scan_en]
    set start [sta::get_port_pin $port]
    set pins {}
    foreach pin [get_pins -quiet -hierarchical */SE] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "the design has no scan flop" }

    # The path search also brings the arrivals up to date for the properties below.
    set slacks {}
    foreach side {max min} {
        set ends [find_timing_paths -from $port -to $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no $side path from scan_en to a scan-enable pin" }
        lappend slacks [ps [[lindex $ends 0] slack]]
    }
    set early [ps_of [get_property $start arrival_min_rise] [get_property $start arrival_min_fall] min]
    set late [ps_of [get_property $start arrival_max_rise] [get_property $start arrival_max_fall] max]
    set first ""
    set last ""
    set slew 0.0
    foreach pin $pins {
        set arrival [ps_of [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] min]
        if {$first eq "" || $arrival < $first} { set first $arrival }
        set arrival [ps_of [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] max]
        if {$last eq "" || $arrival > $last} { set last $arrival }
        set slew [expr {max($slew, [ps_of [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] max])}]
    }
    set channel [open $pins_file.part w]
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        set slack [expr {[string is double -strict $slack] && $slack < 1e20 ? [format %.4f [ps_of $slack {} min]] : "-"}]
        puts $channel "[get_full_name $pin]\t$slack"
    }
    close $channel
    file rename -force $pins_file.part $pins_file
    foreach clock {clk_core clk_phy} {
        lassign [::clock_arrival::measure $clock] name arrivals means
        set all {}
        set top {}
        dict for {pin corners} $arrivals {
            set time [expr {[lindex [dict values $corners] 0] * 1e12}]
            lappend all $time
            if {![regexp {^u_ant[0-7]/} [get_full_name $pin]]} { lappend top $time }
        }
        if {![llength $top]} { error "clock $clock reaches no register of the top" }
        puts $report [format "Clock %s mean arrival: %.1f ps over all %d registers, %.1f ps over the top's %d" $clock \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [llength $top]]
    }
    set line [list scan_en [llength $pins] [format %.1f [expr {$first - $early}]] [format %.1f [expr {$last - $late}]] \
        [format %.1f $slew] {*}$slacks]
    puts $report [format "Scan-enable tree: %d pins, latency %s to %s ps, worst slew %s ps, setup %s ps, hold %s ps" \
        {*}[lrange $line 1 end]]
    return $line
}

# Insertion delay of a clock to its registers' clock pins: the earliest and the latest arrival
proc clock_insertion {report clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} { error "clock $clock reaches no register" }
    # A path search brings the arrivals up to date for the properties.
    find_timing_paths -path_delay min_max -group_path_count 1
    set first ""
    set last ""
    foreach pin $pins {
        set early [ps_of [get_property $pin arrival_min_rise] {} min]
        set late [ps_of [get_property $pin arrival_max_rise] {} max]
        if {$first eq "" || $early < $first} { set first $early }
        if {$last eq "" || $late > $last} { set last $late }
    }
    set line [list clock $clock [llength $pins] [format %.1f $first] [format %.1f $last]]
    puts $report [format "Clock %s: %d register clock pins, insertion delay %s to %s ps" {*}[lrange $line 1 end]]
    return $line
}

# Worst of a rise and a fall figure in ps
proc ps_of {rise fall side} {
    set values {}
    foreach value [list $rise $fall] {
        if {$value eq "" || [string is alpha $value]} continue
        lappend values [expr {[sta::time_ui_sta $value] * 1e12}]
    }
    if {![llength $values]} { error "no timing figure ($rise, $fall)" }
    if {$side eq "max"} { return [tcl::mathfunc::max {*}$values] }
    return [tcl::mathfunc::min {*}$values]
}

proc time_run {mode corner} {
    global partitions report_dir top_dir partition_dir unannotated_limit
    set role [dict get {SS slow TT typical FF fast} $corner]
    set name flat_${mode}_$corner
    set report [open [file join $report_dir $name.rpt] w]
    set failures {}

    puts $report "Flat timing of csp_top, mode $mode, corner $corner ($role)"
    puts $report ""

    # Inputs
    set kit [file join [setting PLATFORM_DIR] lib NLDM]
    set libraries {}
    set dropped 0
    file mkdir [file join $report_dir libraries]
    foreach file [corner_libraries $kit $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            lassign [without_gate_condition $file [file join $report_dir libraries]] file count
            incr dropped $count
        }
        lappend libraries $file
    }
    set top_netlist [file join $top_dir layout final.v]
    set top_spef [file join $top_dir parasitics $corner.spef]
    set partition_netlist [file join $partition_dir layout final.v]
    set partition_spef [file join $partition_dir parasitics $corner.spef]
    set sdc_files [lmap file [setting FLAT_SDC {constraints/csp_top.sdc}] { file normalize $file }]
    set missing {}
    foreach file [concat $libraries [list $top_netlist $top_spef $partition_netlist $partition_spef] $sdc_files] {
        if {![file readable $file]} { lappend missing $file }
    }
    if {[llength $missing]} { error "missing input: [join $missing {, }]" }
    foreach {label file} [list "top netlist" $top_netlist "top parasitics" $top_spef \
                              "partition netlist" $partition_netlist "partition parasitics" $partition_spef] {
        puts $report [format "%-21s %s (%s)" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
    }
    puts $report [format "%-21s %s" constraints [join $sdc_files {, }]]
    puts $report [format "%-21s %d files for %s, %d clock-gate arc conditions dropped from the SEQ copies" \
        libraries [llength $libraries] $corner $dropped]
    puts $report ""

    # Design
    # The kit's SIMPLE libraries have timing groups on output pins, and a warning for each one
    # would bury the rest of the log.
    suppress_msg 1212
    progress "reading the design"
    foreach library $libraries { read_liberty $library }
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design csp_top
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "csp_ant" || ![get_property $cell is_hierarchical]} {
            error "$instance is not linked as the partition's netlist"
        }
    }
    set unbound {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} { dict incr unbound [get_property $instance ref_name] }
    }
    if {[dict size $unbound]} { error "cells without a timing view: $unbound" }
    puts $report "Linked csp_top with [llength [sta::network_leaf_instances]] cells, partitions [join $partitions { }]"

    # Parasitics
    progress "reading parasitics"
    read_spef $top_spef
    foreach instance $partitions { read_spef -path $instance $partition_spef }
    lassign [annotation_check $report] dangling counted
    if {[llength $counted] > $unannotated_limit} {
        lappend failures "[llength $counted] unannotated drivers (limit $unannotated_limit)"
    }

    # Constraints
    # The SDC's port budgets count from the mean clock arrival of the built tree, as at sign-off,
    # which needs clock_tree_built and the parasitics before the SDC. That search over every
    # register takes a few minutes on the flat design.
    progress "reading constraints"
    foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        set ::$variable $value
        set ::env($variable) $value
    }
    set ::clock_tree_built 1
    foreach file $sdc_files { read_sdc $file }
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    set findings [setup_check $report]
    set unconstrained 0
    foreach finding $findings {
        if {[string match "unconstrained endpoint*" [lindex $finding 0]]} { set unconstrained [lindex $finding 1] }
    }
    puts $report "Unconstrained endpoints: $unconstrained"
    foreach finding $findings { lappend failures "check_setup: [lindex $finding 1] [lindex $finding 0]" }
    puts $report ""

    # Slack
    progress "timing"
    set results {}
    foreach {side check} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst > 1e-3} {
            lappend failures "no constrained $check path"
            continue
        }
        set failing [sta::endpoint_violation_count $side]
        progress "$check slack by level"
        set levels [level_slacks $side]
        set by_level [expr {[lindex [dict get $levels top] 2] + [lindex [dict get $levels partitions] 2]}]
        if {$by_level != $failing} { error "$check: $failing failing endpoints in all, $by_level by level" }
        puts $report [format "%-5s worst %s ps, failing endpoints %d" $check [ps $worst] $failing]
        set line [list $check [ps $worst] $failing]
        foreach level {top partitions} {
            lassign [dict get $levels $level] slack pin count
            if {$slack eq ""} {
                puts $report "      $level: no constrained endpoint"
                lappend line -
            } else {
                puts $report [format "      %-11s %+.1f ps at %s, %d failing" $level: $slack $pin $count]
                lappend line [format %+.1f $slack]
            }
        }
        lappend results $line
        if {$worst < 0} { lappend failures "$check [ps $worst] ps, $failing failing endpoints" }
    }

    if {$mode eq "func"} {
        progress "clock insertion"
        foreach clock {clk_core clk_phy} { lappend results [clock_insertion $report $clock] }
    }
    # The top holds its scan enable in shift mode (see its SDC), so the tree is timed only where the
    # constraints leave the enable live; a held enable is written down as such.
    set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
    if {$mode eq "shift" && $held in {0 1}} {
        puts $report "Scan-enable tree: scan_en is held at $held by the constraints in this mode, so the tree is not timed"
        lappend results [list scan_en_held $held]
    } elseif {$mode eq "shift"} {
        progress "scan-enable tree"
        set tree [scan_enable_tree $report [file join $report_dir $name.scan_enable.tsv]]
        lappend results $tree
        if {[lindex $tree 5] < 0 || [lindex $tree 6] < 0} { lappend failures "scan-enable tree slack below zero" }
    }

    foreach {side check} {max setup min hold} {
        progress "worst $check paths"
        puts $report ""
        puts $report "Worst $check paths"
        puts $report ""
        worst_paths $report $side 10
    }

    # Verdict
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    set summary [open [file join $report_dir $name.tsv] w]
    foreach line $results { puts $summary [join $line \t] }
    puts $summary "unannotated\t[llength $counted]\t[llength $dangling]"
    puts $summary "check_setup\t[llength $findings]"
    puts $summary "verdict\t$verdict"
    close $summary
    puts $report ""
    puts $report "flat timing $mode $corner $verdict"
    close $report
    puts "flat timing $mode $corner $verdict"
    return [expr {![llength $failures]}]
}

# Sign-off figures of a level, in ns, from its report.json
proc level_figures {dir} {
    package require json
    set file [file join $dir report.json]
    if {![file readable $file]} { error "no sign-off report at $file" }
    set channel [open $file r]
    set report [json::json2dict [read $channel]]
    close $channel
    dict get $report figures
}

# Summary of the runs against each level's own sign-off figures
proc summarize {runs} {
    global report_dir top_dir partition_dir
    set failures {}
    set figures {}
    foreach {level dir} [list top $top_dir partition $partition_dir] {
        if {[catch { dict set figures $level [level_figures $dir] } message]} {
            lappend failures $message
            dict set figures $level {}
        }
    }
    set trees {}
    set clocks {}
    set held_runs {}
    set report [open [file join $report_dir flat_timing.rpt] w]
    puts $report "Flat timing of csp_top against each level's own sign-off (ps)"
    puts $report ""
    puts $report [format "%-6s %-6s %-5s %8s %7s %8s %8s %8s %8s %8s %8s" \
        mode corner check worst failing top "top own" change partition own change]
    foreach run $runs {
        lassign [split $run :] mode corner
        set file [file join $report_dir flat_${mode}_$corner.tsv]
        if {![file readable $file]} {
            lappend failures "$mode $corner: no result (the run did not finish)"
            continue
        }
        set verdict ""
        set checks {}
        set tree_seen 0
        set clocks_seen 0
        foreach line [read_lines $file] {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                setup - hold {
                    if {[llength $fields] != 5} { error "$file: unparsed line '$line'" }
                    lappend checks $fields
                }
                clock {
                    if {[llength $fields] != 5} { error "$file: unparsed line '$line'" }
                    lappend clocks [list $mode $corner {*}[lrange $fields 1 end]]
                    incr clocks_seen
                }
                scan_en_held {
                    if {[llength $fields] != 2} { error "$file: unparsed line '$line'" }
                    lappend held_runs "$mode $corner (held at [lindex $fields 1])"
                    set tree_seen 1
                }
                scan_en {
                    if {[llength $fields] != 7} { error "$file: unparsed line '$line'" }
                    lappend trees [list $mode $corner {*}[lrange $fields 1 end]]
                    set tree_seen 1
                }
                unannotated - check_setup {}
                verdict { set verdict [lrange $fields 1 end] }
                default { error "$file: unparsed line '$line'" }
            }
        }
        if {$verdict eq ""} { lappend failures "$mode $corner: no verdict"; continue }
        if {$verdict ne "PASS"} { lappend failures "$mode $corner [join $verdict]" }
        if {[llength $checks] != 2} { lappend failures "$mode $corner: [llength $checks] of 2 checks recorded" }
        if {$mode eq "func" && $clocks_seen != 2} {
            lappend failures "$mode $corner: $clocks_seen of 2 clock insertion delays recorded"
        }
        if {$mode eq "shift" && !$tree_seen} {
            lappend failures "$mode $corner: no scan-enable tree recorded"
        }
        foreach fields $checks {
            lassign $fields check worst failing top inside
            set key ${check}_slack_${mode}_${corner}_ns
            set columns [list $mode $corner $check $worst $failing]
            foreach {level flat} [list top $top partition $inside] {
                set own -
                set change -
                if {[dict exists $figures $level $key]} {
                    set own [format %+.1f [expr {[dict get $figures $level $key] * 1000}]]
                    if {$flat ne "-"} { set change [format %+.1f [expr {$flat - $own}]] }
                } elseif {[dict size [dict get $figures $level]]} {
                    lappend failures "$level sign-off has no figure $key"
                }
                lappend columns $flat $own $change
            }
            puts $report [format "%-6s %-6s %-5s %8s %7s %8s %8s %8s %8s %8s %8s" {*}$columns]
        }
    }
    if {[llength $clocks]} {
        puts $report ""
        puts $report "Clock insertion delay to the registers' clock pins, flat (ps)"
        puts $report ""
        puts $report [format "%-6s %-6s %-9s %9s %9s %9s" mode corner clock registers earliest latest]
        foreach clock $clocks { puts $report [format "%-6s %-6s %-9s %9s %9s %9s" {*}$clock] }
    }
    if {[llength $held_runs]} {
        puts $report ""
        puts $report "Scan-enable tree not timed: scan_en is held by the constraints in [join $held_runs {, }]."
    }
    if {[llength $trees]} {
        puts $report ""
        puts $report "Scan-enable tree in shift mode, from the port to every scan-enable pin (ps)"
        puts $report ""
        puts $report [format "%-6s %-6s %6s %12s %12s %10s %10s %10s" mode corner pins "latency min" "latency max" "worst slew" setup hold]
        foreach tree $trees { puts $report [format "%-6s %-6s %6s %12s %12s %10s %10s %10s" {*}$tree] }
    }
    puts $report ""
    puts $report "Top: endpoints outside the partitions, against the top's own run with the partitions' timing views."
    puts $report "Partition: endpoints inside any of the eight copies, against the partition's own run."
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    puts $report ""
    puts $report "flat timing $verdict"
    close $report
    puts "flat timing $verdict"
    return [expr {![llength $failures]}]
}

set partitions {u_ant0 u_ant1 u_ant2 u_ant3 u_ant4 u_ant5 u_ant6 u_ant7}

# Dangling outputs (such as an unused carry of a full adder) have no wire to extract, so they are
# counted apart. Every other driver must be annotated.
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]

if {[catch {
    sta::set_thread_count [setting STA_THREADS 4]
    set report_dir [file normalize [setting FLAT_REPORTS]]
    set top_dir [file normalize [setting FLAT_TOP_OUT]]
    set partition_dir [file normalize [setting FLAT_PARTITION_OUT]]
    file mkdir $report_dir
    if {[info exists ::env(FLAT_MODE)]} {
        set passed [time_run [setting FLAT_MODE] [setting FLAT_CORNER]]
    } else {
        set passed [summarize [setting FLAT_RUNS]]
    }
} message]} {
    puts stderr $::errorInfo
    if {[info exists ::env(FLAT_MODE)] && [info exists report_dir]} {
        set stem [file join $report_dir flat_$::env(FLAT_MODE)_[setting FLAT_CORNER ""]]
        foreach {suffix line} [list .rpt "\nflat timing $::env(FLAT_MODE) FAIL: $message" .tsv "verdict\tFAIL: $message"] {
            set channel [open $stem$suffix a]
            puts $channel $line
            close $channel
        }
    }
    puts "flat timing FAIL: $message"
    exit 1
}
exit [expr {!$passed}]
