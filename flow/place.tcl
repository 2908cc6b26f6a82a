source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_scan
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY

# Scan chains
if {$SCAN_STITCHED} { source [file join $flow_dir scan_stitch.tcl] }

# Port buffers and electrical repair
estimate_parasitics -placement
repair_tie_fanout -separation 0.5 $TIELO_CELL/L
with_test_controls_released {
    buffer_ports
    repair_design
}
keep_port_buffers

# Legalisation
detailed_placement
check_placement -verbose
save_stage 3_place

# Placed timing at SS with the grade
source [file join $flow_dir timing.tcl]
