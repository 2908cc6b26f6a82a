# csp_ant: antenna partition, modes func and shift (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE } else { set mode $::env(SIGNOFF_MODE) }
switch $mode {
    func    { set core_period 1176.0 }
    shift   { set core_period 10000.0 }
    default { error "csp_ant.sdc: unknown mode $mode" }
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Test controls
if {$mode eq "func"} {
    # Mission mode: no shifting, clock gates and reset paths as in operation.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Tester shifts the chains with test mode high. The scan enable is left live at its port budget,
    # so that its tree is timed to every scan-enable pin at the shift period.
    set_case_analysis 1 [get_ports test_mode]
}

# Port environment
# The top's timing views of this partition are written without drivers, because a view counts the
# driver of the clock pin into every arc and the top's own cells drive these pins.
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# The top owns 65% of the period on each side, so the partition keeps 35%.
source /opt/signoff/sdc.tcl
set outside_share 0.65
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$outside_share * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Grade
source [file join [file dirname [info script]] grade.tcl]
