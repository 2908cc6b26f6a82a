source [file join [file dirname [info script]] common.tcl]
load_stage 3_place
set block [ord::get_db_block]

# Trunk layers
# Clock nets that reach no register or macro pin are the trunks, and only they take the clock range.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_CLK_ROUTING_LAYER
set_wire_rc -clock -layer $MIN_CLK_ROUTING_LAYER

# Banks off the tree
# The tree builder would give the banks a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off and hung on the register tree afterwards.
proc clock_net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $CTS_HANG_MASTERS} continue
    set pin [$inst findITerm $MACRO_CLOCK_PIN]
    lappend banks [list $inst [clock_net_source [$pin getNet]]]
    $pin disconnect
}

clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER {*}[cts_options]

# Banks onto the register tree
# Each bank gets a branch of two buffers that copies the last two levels above the register leaf
# nearest its clock pin: the first sits beside that leaf's own driver on the net above it, and the
# second beside the bank. The bank then sees the latency of the registers around it, and no
# existing net grows by more than one pin. A copy of the leaf alone, beside it, left up to 60 um
# of leaf wire to the bank and broke the 60 ps clock transition.
proc clock_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc add_clock_buffer {block master name location input} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set box [$driver getBBox]
    dict set leaves $net [list [$box xMin] [$box yMin] [clock_net_source $net] $driver]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
foreach entry $banks {
    lassign $entry inst source
    set pin [$inst findITerm $MACRO_CLOCK_PIN]
    set shape [[$pin getMTerm] getBBox]
    set x [expr {[[$inst getBBox] xMin] + [$shape xMin]}]
    set y [expr {[[$inst getBBox] yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
    set best ""
    dict for {net leaf} $leaves {
        lassign $leaf leaf_x leaf_y leaf_source driver
        if {$leaf_source ne $source} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    if {$best eq ""} { error "cts: no register leaf of [$inst getName]'s clock source" }
    set leaf [lindex $best 1]
    set upper [clock_driver [[$leaf findITerm A] getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} { set upper $leaf }
    set net [add_clock_buffer $block [$upper getMaster] clkbuf_bank_${count}_upper [$upper getLocation] \
                 [[$upper findITerm A] getNet]]
    set spot [list [expr {$x - 3 * [$block getDefUnits]}] [expr {$y - ($y - [[$block getCoreArea] yMin]) % $row_height - $row_height}]]
    set net [add_clock_buffer $block [$leaf getMaster] clkbuf_bank_${count}_leaf $spot $net]
    $pin connect $net
    incr count
}
global_connect
puts "cts: $count banks hung on the register tree"

# Port budgets after the tree
# The budgets count from the mean clock arrival at the registers, which only now exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
even_clock_tree

# Scan order by clock leaf
# FLOW_SCAN_ORDER=0 keeps the placement's order, as release 1.0 did.
if {$SCAN_STITCHED && (![info exists ::env(FLOW_SCAN_ORDER)] || $::env(FLOW_SCAN_ORDER))} {
    source [file join $flow_dir scan_order.tcl]
}

# Setup and hold at every corner of the stage
# Electrical repair comes last. Timing repair runs under case analysis and left 2,000 scan enable
# pins of the top at 227 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
# FLOW_HOLD_REPAIR=0 leaves hold repair out, for the hold diagnosis of the tree as built.
if {![info exists ::env(FLOW_HOLD_REPAIR)] || $::env(FLOW_HOLD_REPAIR)} {
    repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent 30
}
with_test_controls_released { repair_design }

# Legalisation
detailed_placement
check_placement -verbose
save_stage 4_cts

set timing_stage 4_cts
source [file join $flow_dir timing.tcl]
