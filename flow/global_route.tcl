set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 4_cts
set reports [file join $results_dir reports]
file mkdir $reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER

# Global route
global_route -congestion_report_file [file join $reports 5_1_congestion.rpt] -verbose

# Repair on the routes
# Edits made between the two incremental calls are rerouted at the end of the session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent 30
with_test_controls_released { repair_design -slew_margin 10 }
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas -ratio_margin 30
check_antennas -report_file [file join $reports 5_1_antenna.rpt]

check_placement -verbose
save_stage 5_1_grt

estimate_parasitics -global_routing
set timing_parasitics global_routing
set timing_stage 5_1_grt
source [file join $flow_dir timing.tcl]
