# Scan chains stitched by location on the globally placed design; sourced by place.tcl

set block [ord::get_db_block]

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan stitch: no clock port found behind [$inst getName]" }
    dict lappend domains $port [list {*}[centre $inst] $inst]
}

# Chains of each clock
# A clock's flops are cut into one strip per chain with equal counts. With SCAN_CHAIN_CUT columns
# the strips run south to north and are taken from the side that SCAN_CHAIN_START names; each is
# walked in columns, up one and down the next, so a chain starts and ends on the south side. With
# rows the strips run west to east and each is walked in rows, out from the start side and back,
# so a chain starts and ends on that side. The walk steps 5.4 um, an even number of times.
set step [expr {5.4 * [$block getDefUnits]}]
set order {}
dict for {clock flops} $domains {
    set sense [expr {[dict get $SCAN_CHAIN_START $clock] eq "east" ? -1 : 1}]
    set chains [lsearch -all -exact $SCAN_CHAIN_CLOCKS $clock]
    if {![llength $chains]} { error "scan stitch: [llength $flops] scan flops on $clock, which has no chain" }

    # Coordinates across the strips and along the walk
    set flops [lmap flop $flops {
        lassign $flop x y inst
        expr {$SCAN_CHAIN_CUT eq "rows" ? [list $y [expr {$sense * $x}] $inst] : [list [expr {$sense * $x}] $y $inst]}
    }]
    set flops [lsort -real -index 0 $flops]
    set count [llength $flops]
    set strip 0
    foreach chain $chains {
        set members [lrange $flops [expr {$strip * $count / [llength $chains]}] [expr {($strip + 1) * $count / [llength $chains] - 1}]]
        set low [lindex $members 0 0]
        set span [expr {[lindex $members end 0] - $low + 1}]
        set lanes [expr {2 * max(1, round($span / (2 * $step)))}]
        set groups {}
        foreach flop $members {
            dict lappend groups [expr {min($lanes - 1, int(($lanes * ([lindex $flop 0] - $low)) / $span))}] $flop
        }
        set path {}
        foreach lane [lsort -integer [dict keys $groups]] {
            set walk [lsort -real -index 1 [dict get $groups $lane]]
            if {$lane % 2} { set walk [lreverse $walk] }
            lappend path {*}[lmap flop $walk { lindex $flop 2 }]
        }
        dict set order $chain $path
        incr strip
    }
}

# Stitching
# The chain starts at its scan input port, or at the pin that SCAN_CHAIN_HEADS names, and each SI
# takes the QN before it. The scan output port leaves its tie and takes the last QN.
set tie_net [$block findNet scan_si_tie]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    if {![dict exists $order $chain]} { error "scan stitch: chain $chain has no flops" }
    if {[dict exists $SCAN_CHAIN_HEADS $chain]} {
        lassign [split [dict get $SCAN_CHAIN_HEADS $chain] /] name pin
        set head [[[$block findInst $name] findITerm $pin] getNet]
    } else {
        set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    set net $head
    foreach inst [dict get $order $chain] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne $head} { drop_dangling $old }
    puts "scan stitch: chain $chain on [lindex $SCAN_CHAIN_CLOCKS $chain], [llength [dict get $order $chain]] flops"
}
drop_dangling $tie_net
