# Timing reports of the loaded stage; fails where check_setup finds unconstrained or unclocked logic.
set reports [file join $results_dir reports]
file mkdir $reports
set stage [expr {[info exists timing_stage] ? $timing_stage : "3_place"}]

if {![info exists timing_parasitics]} { estimate_parasitics -placement }
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports ${stage}_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports ${stage}_hold.rpt]
# Limits hold on the scan enable tree too, which case analysis would hide.
with_test_controls_released {
    report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $reports ${stage}_electrical.rpt]
}
with_output_to_variable unclean { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set channel [open [file join $reports ${stage}_check_setup.rpt] w]
puts $channel $unclean
close $channel

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Each corner of a stage with several
set corners [stage_corners]
if {[llength $corners] > 1} {
    foreach corner $corners {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $delay -scene $corner -format slack_only -digits 1 }
            regexp {clk_core\s+(-?[0-9.]+)} $text -> slack
            puts "corner $corner worst $kind slack $slack"
        }
    }
}

# Waived endpoints
# UNCONSTRAINED_WAIVED names endpoints that cannot be timed yet, for UNCONSTRAINED_REASON; each is printed.
set faults {}
foreach line [split $unclean \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There*" $line]} continue
    set waived 0
    if {[info exists UNCONSTRAINED_WAIVED]} {
        foreach pattern $UNCONSTRAINED_WAIVED { if {[string match $pattern $line]} { set waived 1 } }
    }
    if {$waived} { puts "timing: $line waived: $UNCONSTRAINED_REASON" } else { lappend faults $line }
}
if {[llength $faults]} {
    error "timing: check_setup is not clean\n$unclean"
}
