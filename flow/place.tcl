source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_scan
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY

# Port buffers and electrical repair
# Repair leaves ports under case analysis alone, so the test controls are released for it, which
# gives scan_en its buffer tree to every flop, and held at their values again afterwards.
estimate_parasitics -placement
repair_tie_fanout -separation 0.5 $TIELO_CELL/L
set held {}
foreach port [get_ports {scan_en test_mode}] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held $value $port }
}
foreach {value port} $held { unset_case_analysis $port }
buffer_ports
repair_design
foreach {value port} $held { set_case_analysis $value $port }

# Legalisation
detailed_placement
check_placement -verbose
save_stage 3_place

# Placed timing at SS with the grade
source [file join $flow_dir timing.tcl]
