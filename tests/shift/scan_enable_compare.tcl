# Shift mode of one level timed twice on its sign-off outputs, with the scan enable live as the SDC
# leaves it and held high as it once was: no endpoint but the scan-enable pins may gain slack.

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "$name is not set"
}

set script_dir [file dirname [file normalize [info script]]]
set text [open [file join $script_dir .. .. scripts flat_timing.tcl]]
set procs [read $text]
close $text
eval [string range $procs 0 [expr {[string first "proc time_run" $procs] - 1}]]

set level [setting COMPARE_LEVEL]
set corner [setting COMPARE_CORNER]
set out_dir [file normalize [setting COMPARE_OUT]]
set signoff_dir [file normalize [setting COMPARE_SIGNOFF]]
file mkdir $out_dir
sta::set_thread_count [setting STA_THREADS 4]
suppress_msg 1212

# Design
set kit [file join [setting PLATFORM_DIR] lib NLDM]
foreach file [corner_libraries $kit $corner] {
    if {[string match *_SEQ_* [file tail $file]]} { set file [lindex [without_gate_condition $file $out_dir] 0] }
    read_liberty $file
}
if {$level eq "csp_top"} { read_liberty [file join [setting COMPARE_PARTITION_VIEWS] csp_ant_$corner.lib] }
read_verilog [file join $signoff_dir layout final.v]
link_design $level
read_spef [file join $signoff_dir parasitics $corner.spef]

set role [dict get {SS slow TT typical FF fast} $corner]
foreach {variable value} [list SIGNOFF_MODE shift SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$variable $value
    set ::env($variable) $value
}
set ::clock_tree_built 1
read_sdc [file normalize constraints/$level.sdc]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation

# Endpoints, scan-enable pins apart
set endpoints {}
set enables {}
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */SI]] {
    if {[get_property $pin name] eq "SE"} { lappend enables $pin } else { lappend endpoints $pin }
}
foreach port [all_outputs] { lappend endpoints [sta::get_port_pin $port] }
if {![llength $enables]} { error "no scan-enable pin among the register data pins" }

proc slacks {pins} {
    set values {}
    foreach pin $pins { lappend values [get_property $pin slack_max] [get_property $pin slack_min] }
    return $values
}

# Scan enable held, then live
set_case_analysis 1 [get_ports scan_en]
report_checks -path_delay max -group_path_count 1 -digits 1 > /dev/null
set held [slacks $endpoints]
set held_worst [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports scan_en]
if {[setting COMPARE_PLANT ""] ne ""} { source [setting COMPARE_PLANT] }
set live [slacks $endpoints]
set live_worst [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

# A live enable may only make the analysis stricter: the kit's SI and D constraint arcs are
# conditioned on SE, and with SE live the timer takes the worse of the two.
set stricter 0
set looser 0
set largest 0.0
set examples {}
set index -1
foreach a $live b $held {
    incr index
    if {$a eq $b} continue
    if {![string is double -strict $a] || ![string is double -strict $b]} {
        incr looser
        lappend examples [list [get_full_name [lindex $endpoints [expr {$index / 2}]]] timed only once: $a $b]
        continue
    }
    if {abs($a - $b) < 0.01} continue
    set largest [expr {max($largest, abs($a - $b))}]
    if {$a > $b} { incr looser } else { incr stricter }
    if {[llength $examples] < 5 || $a > $b} {
        lappend examples [list [get_full_name [lindex $endpoints [expr {$index / 2}]]] \
            [expr {$index % 2 ? {hold} : {setup}}] [format %.2f $a] [format %.2f $b]]
    }
}
set report [open [file join $out_dir compare_${level}_$corner.rpt] w]
foreach channel [list $report stdout] {
    puts $channel "Shift mode of $level at $corner, scan enable live against held"
    puts $channel [format "endpoints compared %d (setup and hold each), scan-enable pins %d" [llength $endpoints] [llength $enables]]
    puts $channel [format "worst setup, hold with the enable live: %s, %s ps" [ps [lindex $live_worst 0]] [ps [lindex $live_worst 1]]]
    puts $channel [format "worst setup, hold with the enable held: %s, %s ps" [ps [lindex $held_worst 0]] [ps [lindex $held_worst 1]]]
    puts $channel [format "endpoint slacks stricter with the enable live: %d, looser: %d, largest change %.2f ps" \
        $stricter $looser $largest]
    foreach example $examples { puts $channel "  [join $example {  }]" }
    puts $channel "scan enable compare $level $corner [expr {$looser ? {FAIL} : {PASS}}]"
}
close $report
exit [expr {$looser != 0}]
