set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_grt
set reports [file join $results_dir reports]
file mkdir $reports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER

# Detailed route
# Global routes do not live in the database, so they are made again for the guides.
global_route -congestion_report_file [file join $reports 5_2_congestion.rpt]
detailed_route -output_drc [file join $reports 5_2_route_drc.rpt] -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file [file join $reports 5_2_antenna.rpt]
save_stage 5_2_route

# Violations left, as listed in the router's report
set channel [open [file join $reports 5_2_route_drc.rpt] r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "drc violations $violations"

# Routed timing
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
set timing_parasitics extracted
set timing_stage 5_2_route
source [file join $flow_dir timing.tcl]
