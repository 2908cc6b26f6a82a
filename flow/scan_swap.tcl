source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_power

# Scan flop swap
# Each DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and Vt, with SE on the scan enable port
# and SI on a tie cell until the chains are stitched. Clock gates, macros and the flops that
# SCAN_EXCLUDE names are left alone.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

set tie [odb::dbInst_create $block [$db findMaster $TIELO_CELL] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
set unswapped {}
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set keep 0
    foreach pattern $SCAN_EXCLUDE { if {[string match $pattern [$inst getName]]} { set keep 1 } }
    if {$keep} { incr excluded; continue }
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
        set kind [$inst getMaster]
        if {[$kind isSequential] && ![$kind isBlock] && ![string match ICG* $master]} { lappend unswapped "[$inst getName] ($master)" }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} { lappend unswapped "[$inst getName] ($master)"; continue }
    set pins {}
    foreach pin {D CLK QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    # The twin is a new instance, so it takes over the region that the floorplan gave the flop.
    if {$region ne "NULL"} { $region addInst $inst }
    dict for {pin net} $pins { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
}
if {[llength $unswapped]} {
    error "scan swap: [llength $unswapped] registers have no scan twin, such as [lrange $unswapped 0 4]"
}
global_connect
puts "scan swap: $swapped flops now scan flops, $excluded left out of the chains"

save_stage 2_3_scan
