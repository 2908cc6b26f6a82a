# Scan chains ordered again by clock leaf once the tree exists; sourced by cts.tcl
#
# The placement stitch walks each chain by location alone, so consecutive flops often hang on
# different clock leaves, and a link into a leaf that the clock reaches later needs hold cells. Here
# each chain keeps its flops, head and scan output, and its flops are taken leaf by leaf. Inside a
# leaf, where arrivals differ by a picosecond or two, the walk goes by location alone.

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set order_lane [expr {2 * 5.4}]

proc scan_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Scan flop or chain head behind a net, through buffers
proc scan_upstream {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [scan_driver $net]
        if {$driver eq ""} { error "scan order: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB[0-9])} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match SDF* $master]} { return [list flop [$inst getName]] }
        return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    error "scan order: no source within 32 buffers of [$net getName]"
}

proc point_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops, their predecessors and clock arrivals
set flops {}
set successor {}
set heads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set name [$inst getName]
    set si [$inst findITerm SI]
    set source [scan_upstream [$si getNet]]
    if {[lindex $source 0] eq "flop"} {
        dict set successor [lindex $source 1] $name
    } else {
        dict set heads $name [lindex $source 1]
    }
    set clock [$inst findITerm CLK]
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_$edge]
    dict set flops $name [list [point_of [$inst getBBox]] [[$clock getNet] getName] $arrival $inst]
}
if {[dict size $heads] != $SCAN_CHAINS} {
    dict for {first head} $heads { puts "scan order: chain head $head before $first" }
    error "scan order: [dict size $heads] chain heads found, $SCAN_CHAINS expected"
}

# Tail of each chain: the pin or port that takes the last flop's output
set tails {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set taker $port
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq ""} { error "scan order: scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} break
        if {![regexp {^(BUF|HB[0-9])} $master]} { error "scan order: scan_out\[$chain\] is not fed by a scan flop" }
        set taker [$inst findITerm A]
        set net [$taker getNet]
    }
    dict set tails [$inst getName] [list $chain $taker]
}

# Chains as stitched
set chains {}
dict for {first head} $heads {
    set path [list $first]
    while {[dict exists $successor [lindex $path end]]} { lappend path [dict get $successor [lindex $path end]] }
    if {![dict exists $tails [lindex $path end]]} { error "scan order: the chain from $head ends on no scan output" }
    lassign [dict get $tails [lindex $path end]] chain taker
    dict set chains $chain [list $path $taker]
}
if {[dict size $chains] != $SCAN_CHAINS} { error "scan order: [dict size $chains] chains traced, $SCAN_CHAINS expected" }

# New order of one chain
# The first and last flops stay in place, so the paths from the head and to the scan output keep
# their timing. The others are grouped by clock leaf, and the groups are walked in lanes across
# the chain's strip, as the placement stitch walks single flops.
proc order_chain {path} {
    global flops SCAN_CHAIN_CUT order_lane
    set groups {}
    foreach name [lrange $path 1 end-1] { dict lappend groups [lindex [dict get $flops $name] 1] $name }
    set head [lindex [dict get $flops [lindex $path 0]] 0]

    # Group centres across and along the strip
    set centres {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach name $members {
            lassign [lindex [dict get $flops $name] 0] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $members]
        set point [list [expr {$x / $count}] [expr {$y / $count}]]
        dict set centres $leaf [expr {$SCAN_CHAIN_CUT eq "rows" ? [list [lindex $point 1] [lindex $point 0]] : $point}]
    }
    set head [expr {$SCAN_CHAIN_CUT eq "rows" ? [list [lindex $head 1] [lindex $head 0]] : $head}]
    set across [lmap {leaf centre} $centres { lindex $centre 0 }]
    set along [lmap {leaf centre} $centres { lindex $centre 1 }]
    set low [tcl::mathfunc::min {*}$across]
    set span [expr {[tcl::mathfunc::max {*}$across] - $low + 1e-3}]
    set start_low [expr {[lindex $head 0] - $low < $low + $span - [lindex $head 0]}]
    set along_low [tcl::mathfunc::min {*}$along]
    set along_high [tcl::mathfunc::max {*}$along]
    set sense [expr {[lindex $head 1] - $along_low <= $along_high - [lindex $head 1] ? 1 : -1}]

    # Lanes from the head's side, walked out and back
    set lanes [expr {2 * max(1, round($span / (2 * $order_lane)))}]
    set by_lane {}
    dict for {leaf centre} $centres {
        set lane [expr {min($lanes - 1, int($lanes * ([lindex $centre 0] - $low) / $span))}]
        if {!$start_low} { set lane [expr {$lanes - 1 - $lane}] }
        dict lappend by_lane $lane [list [expr {$sense * [lindex $centre 1]}] $leaf]
    }
    set here [lindex [dict get $flops [lindex $path 0]] 0]
    set result [list [lindex $path 0]]
    foreach lane [lsort -integer [dict keys $by_lane]] {
        set walk [lsort -real -index 0 [dict get $by_lane $lane]]
        if {$lane % 2} { set walk [lreverse $walk] }
        foreach entry $walk {
            # Nearest first inside the leaf
            set members [dict get $groups [lindex $entry 1]]
            while {[llength $members]} {
                set best ""
                foreach name $members {
                    set gap [distance [lindex [dict get $flops $name] 0] $here]
                    if {$best eq "" || $gap < $best_gap} {
                        set best $name
                        set best_gap $gap
                    }
                }
                lappend result $best
                set here [lindex [dict get $flops $best] 0]
                set index [lsearch -exact $members $best]
                set members [lreplace $members $index $index]
            }
        }
    }
    lappend result [lindex $path end]
    return $result
}

# Links that change leaf, links into a clock more than 1 ps later, and link length
proc chain_figures {path} {
    global flops
    set length 0.0
    set crossings 0
    set later 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign [dict get $flops $from] a leaf_a arrival_a
        lassign [dict get $flops $to] b leaf_b arrival_b
        set length [expr {$length + [distance $a $b]}]
        if {$leaf_a ne $leaf_b} { incr crossings }
        if {$arrival_b > $arrival_a + 1.0} { incr later }
    }
    list $crossings $later $length
}

# Stitching
# Each SI leaves its net for the output net of the flop before it, the first keeps the head's net,
# and the scan output's pin takes the new last flop. Nets that fed only scan inputs lose their
# buffers.
set stale {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    lassign [dict get $chains $chain] path taker
    set ordered [order_chain $path]
    lassign [chain_figures $path] crossings_before later_before length_before
    lassign [chain_figures $ordered] crossings_after later_after length_after

    set head_net [[[lindex [dict get $flops [lindex $path 0]] 3] findITerm SI] getNet]
    set net $head_net
    foreach name $ordered {
        set inst [lindex [dict get $flops $name] 3]
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
            lappend stale $old
            $si disconnect
            $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    set old [$taker getNet]
    if {$old ne $net} {
        lappend stale $old
        $taker disconnect
        $taker connect $net
    }
    puts [format "scan order: chain %d, %d flops, leaf changes %d -> %d, into a later clock %d -> %d, link length %.0f -> %.0f um" \
        $chain [llength $ordered] $crossings_before $crossings_after $later_before $later_after $length_before $length_after]
}
foreach name [lsort -unique [lmap net $stale { $net getName }]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dangling $net }
}
