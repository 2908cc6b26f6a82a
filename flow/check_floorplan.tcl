# Floorplan and scan targets, held against a layout and the flow settings
source [file join [file dirname [info script]] common.tcl]

# Each item prints PASS, FAIL, SKIP or INFO with its reason, and one FAIL fails the run.
set results {}
proc verdict {status item text} {
    lappend ::results [format "%-4s %-22s %s" $status $item $text]
}
proc expect {condition item pass_text fail_text} {
    if {[uplevel 1 [list expr $condition]]} { verdict PASS $item $pass_text } else { verdict FAIL $item $fail_text }
}
proc um {value} { expr {double($value) / $::dbu} }
proc near {a b} { expr {abs($a - $b) < 0.0005} }
proc overlap {a b} {
    set e 0.0005
    expr {[lindex $a 0] < [lindex $b 2] - $e && [lindex $b 0] < [lindex $a 2] - $e &&
          [lindex $a 1] < [lindex $b 3] - $e && [lindex $b 1] < [lindex $a 3] - $e}
}
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Area of cells, taps and macros over the core
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}
}

# The first scan netlist is checked for its utilization and scan flops, the placed design for the rest.
set scope $::env(CHECK_SCOPE)
read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc finish {} {
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel [join $::results \n]
    close $channel
    puts [join $::results \n]
    set failed [llength [lsearch -all $::results FAIL*]]
    if {$failed} { error "floorplan check: $failed items failed" }
}

# Utilization
if {$scope eq "scan" && ![llength $TARGET_UTILIZATION]} {
    verdict SKIP utilization "no target at this level"
} elseif {$scope eq "scan"} {
    set used [utilization $block]
    lassign $TARGET_UTILIZATION low high
    expect {$used >= $low && $used <= $high} utilization \
        [format "%.1f%% on the first scan netlist, target %s-%s%%" $used $low $high] \
        [format "%.1f%% on the first scan netlist, outside %s-%s%%" $used $low $high]
} else {
    verdict INFO utilization [format "%.1f%% %s" [utilization $block] $scope]
}

if {$scope eq "placed"} {
    # Outline
    set die [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]
    set die_ok [expr {[near [lindex $die 2] [lindex $DIE_AREA 2]] && [near [lindex $die 3] [lindex $DIE_AREA 3]]}]
    set core_ok 1
    foreach have $core want $CORE_AREA { if {![near $have $want]} { set core_ok 0 } }
    expect {$die_ok && $core_ok} outline "die $die, core $core as set" "die $die, core $core against $DIE_AREA, $CORE_AREA"
    set width [lindex $die 2]
    set height [lindex $die 3]

    # Aspect: the top about 2:1 with its long side horizontal, the partition near-square and wider than tall
    lassign [dict get {csp_top {1.8 2.2} csp_ant {1.0 1.25}} $level] low high
    set aspect [expr {$width / $height}]
    expect {$aspect >= $low && $aspect <= $high} aspect \
        [format "%.3f (%.3f x %.3f um), target %s-%s" $aspect $width $height $low $high] \
        [format "%.3f (%.3f x %.3f um), outside %s-%s" $aspect $width $height $low $high]

    # Macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
    }
    set macros [lsort -dictionary -index 0 $macros]
    set faults {}
    set boxes {}
    set slot 0
    foreach entry $macros {
        lassign $entry name inst
        set box [box_um [$inst getBBox]]
        lassign [macro_slot $slot] want_x want_y want_orient
        if {[[$inst getMaster] getName] ne $MACRO_MASTER} { lappend faults "$name is [[$inst getMaster] getName]" }
        if {[$inst getOrient] ne $want_orient} { lappend faults "$name is [$inst getOrient], not $want_orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
        if {![near [lindex $box 0] $want_x] || ![near [lindex $box 1] $want_y]} {
            lappend faults "$name at ([lindex $box 0], [lindex $box 1]), slot $slot is ($want_x, $want_y)"
        }
        if {[lindex $box 0] < [lindex $core 0] || [lindex $box 1] < [lindex $core 1] ||
            [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} { lappend faults "$name leaves the core" }
        if {[expr {round([lindex $box 1] / 2.16 * 1000) % 1000}] != 0} { lappend faults "$name is off the 2.16 um row and M4 grid" }
        foreach other $boxes {
            if {[overlap $box [lindex $other 1]]} { lappend faults "$name overlaps [lindex $other 0]" }
        }
        lappend boxes [list $name $box]
        incr slot
    }
    set slots [expr {$MACRO_COLUMNS * [llength $MACRO_ROW_Y]}]
    if {![llength $macros] || [llength $macros] > $slots} { lappend faults "[llength $macros] macros for $slots slots" }
    set extra ""

    # Each bank needs its pin channel clear on the west side.
    if {[info exists MACRO_CHANNEL]} {
        foreach entry $boxes {
            lassign [lindex $entry 1] x0 y0 x1 y1
            set channel [list [expr {$x0 - $MACRO_CHANNEL}] $y0 $x0 $y1]
            if {[lindex $channel 0] < [lindex $core 0]} { lappend faults "[lindex $entry 0] has no $MACRO_CHANNEL um west channel in the core" }
            foreach other $boxes {
                if {[overlap $channel [lindex $other 1]]} { lappend faults "the west channel of [lindex $entry 0] holds [lindex $other 0]" }
            }
        }
        set extra ", west channels of $MACRO_CHANNEL um clear"
    }

    # Neighbours in a row stand at most MACRO_MAX_GAP apart.
    if {[info exists MACRO_MAX_GAP]} {
        for {set first 0} {$first < [llength $boxes]} {incr first $MACRO_COLUMNS} {
            set row [lsort -real -index {1 0} [lrange $boxes $first [expr {$first + $MACRO_COLUMNS - 1}]]]
            for {set index 1} {$index < [llength $row]} {incr index} {
                set gap [expr {[lindex $row $index 1 0] - [lindex $row [expr {$index - 1}] 1 2]}]
                if {$gap > $MACRO_MAX_GAP} { lappend faults "[format %.2f $gap] um between [lindex $row [expr {$index - 1}] 0] and [lindex $row $index 0]" }
            }
        }
        set extra ", channels of at most $MACRO_MAX_GAP um"
    }
    expect {![llength $faults]} macros "[llength $macros] $MACRO_MASTER in their slots, rows $MACRO_ROW_ORIENT$extra" [join $faults "; "]

    # Keep-outs
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [box_um [$inst getBBox]]
        foreach entry $boxes {
            lassign [lindex $entry 1] x0 y0 x1 y1
            set halo [list [expr {$x0 - $MACRO_ROWS_HALO_X}] [expr {$y0 - $MACRO_ROWS_HALO_Y}] \
                          [expr {$x1 + $MACRO_ROWS_HALO_X}] [expr {$y1 + $MACRO_ROWS_HALO_Y}]]
            if {[overlap $box $halo]} { lappend intruders "[$inst getName] by [lindex $entry 0]" }
        }
    }
    expect {![llength $intruders]} keep-outs "no cell within $MACRO_ROWS_HALO_X x $MACRO_ROWS_HALO_Y um of a macro" \
        "[llength $intruders] cells in macro halos, such as [lrange $intruders 0 2]"

    # Pins
    # Each edge holds the ports of its order file, in order along the edge (west to east, south to north).
    set faults {}
    set place {}
    set edge_of {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [box_um [$bterm getBBox]]
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne $PIN_LAYER} { lappend faults "$name on [[$pin_box getTechLayer] getName]" }
            }
        }
        lassign $box x0 y0 x1 y1
        set edge [expr {$y0 < 0.0005 ? "south" : $y1 > $height - 0.0005 ? "north" : $x0 < 0.0005 ? "west" : $x1 > $width - 0.0005 ? "east" : "inside"}]
        dict set edge_of $name $edge
        dict set place $name [expr {$edge in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    }
    set listed {}
    foreach {edge file} $PIN_EDGES {
        set names [read_pin_order $block $file 0]
        lappend listed {*}$names
        set previous -1e9
        foreach name $names {
            if {[dict get $edge_of $name] ne $edge} { lappend faults "$name on the [dict get $edge_of $name] edge, not $edge" }
            if {[dict get $place $name] <= $previous} { lappend faults "$name out of the order of [file tail $file]" }
            set previous [dict get $place $name]
        }
    }
    if {[catch { check_pin_order $block "the pin order files" $listed } message]} { lappend faults $message }
    set text "[dict size $place] pins on the [join [dict keys $PIN_EDGES] { and }] edge[expr {[dict size $PIN_EDGES] > 1 ? {s} : {}}] on $PIN_LAYER in file order"
    if {[info exists PIN_CLOCK]} {
        set middle [expr {[dict get $edge_of $PIN_CLOCK] in {south north} ? $width / 2 : $height / 2}]
        if {abs([dict get $place $PIN_CLOCK] - $middle) > 0.048} { lappend faults "$PIN_CLOCK at [dict get $place $PIN_CLOCK], not the middle $middle" }
        append text ", $PIN_CLOCK at the middle"
    }
    expect {![llength $faults]} pins $text "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"

    # Routing layers and supply
    set layer_rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
    set top_rank [dict get $layer_rank $SUPPLY_PIN_LAYER]
    set faults {}
    set straps {}
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL" || ![$supply isSpecial]} { lappend faults "no special net $net"; continue }
        foreach swire [$supply getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {[dict get $layer_rank $layer] > $top_rank} { lappend faults "$net has wire on $layer" }
                if {$layer eq "M6" && [$shape getDX] > [$shape getDY]} {
                    lappend straps [list [um [$shape yMin]] [um [$shape yMax]]]
                }
            }
        }
        set pin_layers {}
        foreach bterm [$supply getBTerms] {
            foreach bpin [$bterm getBPins] { foreach pin_box [$bpin getBoxes] { lappend pin_layers [[$pin_box getTechLayer] getName] } }
        }
        if {[lsort -unique $pin_layers] ne $SUPPLY_PIN_LAYER} { lappend faults "$net pins on [lsort -unique $pin_layers]" }
    }
    set text "signals up to $MAX_ROUTING_LAYER (at most $TARGET_TOP_ROUTING_LAYER), grid up to $SUPPLY_PIN_LAYER with its supply pins there"
    if {$M6_SYMMETRIC} {
        set straps [lsort -unique $straps]
        set mirrored [lsort -unique [lmap strap $straps {
            list [format %.3f [expr {$height - [lindex $strap 1]}]] [format %.3f [expr {$height - [lindex $strap 0]}]] }]]
        set straps [lmap strap $straps { list [format %.3f [lindex $strap 0]] [format %.3f [lindex $strap 1]] }]
        if {![llength $straps]} { lappend faults "no M6 straps" } elseif {$straps ne $mirrored} { lappend faults "M6 straps not symmetric about y [expr {$height / 2}]" }
        append text ", [llength $straps] M6 straps symmetric about the centre line"
    }
    if {[dict get $layer_rank $MAX_ROUTING_LAYER] > [dict get $layer_rank $TARGET_TOP_ROUTING_LAYER]} {
        lappend faults "MAX_ROUTING_LAYER $MAX_ROUTING_LAYER is above $TARGET_TOP_ROUTING_LAYER"
    }
    expect {![llength $faults]} layers $text [join $faults "; "]

    # Reserved M7 tracks
    # No M7 track may lie on a reserved one, and no M7 shape of any net may come within a
    # track's width plus spacing of one.
    if {[info exists M7_RESERVED_EVERY]} {
        set m7 [[ord::get_db_tech] findLayer M7]
        set pitch [expr {round($M7_TRACK_PITCH * $dbu)}]
        set offset [expr {round($M7_TRACK_OFFSET * $dbu)}]
        set step [expr {$M7_RESERVED_EVERY * $pitch}]
        set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
        set faults {}
        set grid [$block findTrackGrid $m7]
        if {$grid eq "NULL"} { lappend faults "no M7 tracks" } else {
            foreach x [$grid getGridX] { if {($x - $offset) % $step == 0} { lappend faults "track at [um $x]" } }
        }
        set shapes 0
        foreach net [$block getNets] {
            set boxes_m7 {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} {
                        foreach via_box [$shape getViaBoxes] { if {[$via_box getTechLayer] eq $m7} { lappend boxes_m7 $via_box } }
                    } elseif {[$shape getTechLayer] eq $m7} { lappend boxes_m7 $shape }
                }
            }
            foreach shape $boxes_m7 {
                incr shapes
                set x0 [$shape xMin]
                set x1 [$shape xMax]
                set k [expr {(($x0 + $x1) / 2 - $offset) / $step}]
                foreach near_k [list [expr {$k - 1}] $k [expr {$k + 1}]] {
                    set centre [expr {$offset + $near_k * $step}]
                    if {$x0 < $centre + $clearance && $x1 > $centre - $clearance} {
                        lappend faults "[$net getName] M7 shape at [um $x0]-[um $x1] on reserved track [um $centre]"
                    }
                }
            }
        }
        expect {![llength $faults]} reserved-m7 "no track on every ${M7_RESERVED_EVERY}rd M7 track, $shapes supply shapes on M7 all off them" \
            "[llength $faults] faults, such as [lrange $faults 0 2]"
    }

    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { lappend unconnected "$net grid: $message" }
    }
    expect {![llength $unconnected]} supply "every supply pin on VDD or VSS, both grids in one piece" \
        "[llength $unconnected] faults, such as [lrange $unconnected 0 2]"
}

# Chain stops behind a net, through buffers and inverters: SI pins, scan outputs and partitions' scan inputs
proc chain_stops {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend stops [list flop $inst] }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} { lappend stops [list block $inst $bit] }
            if {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return $stops
}

# Scan
set plain {}
set off_enable {}
set flops 0
set excluded 0
set enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr flops
        # Repair buffers the enable, so walk back through buffers and inverters to the port.
        set net [[$inst findITerm SE] getNet]
        set inversions 0
        while {$net ne "NULL" && $net ne $enable} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![regexp {^(BUF|HB[0-9]|INV)} [[$driver getMaster] getName] -> kind]} { set net "NULL"; break }
            if {$kind eq "INV"} { incr inversions }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || $inversions % 2} { lappend off_enable [$inst getName] }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        set kept 0
        foreach pattern $SCAN_EXCLUDE { if {[string match $pattern [$inst getName]]} { set kept 1 } }
        if {$kept} { incr excluded } else { lappend plain "[$inst getName] ($master)" }
    }
}
expect {$flops > 0 && ![llength $plain] && ![llength $off_enable]} scan-flops \
    "$flops scan flops, each SE on $SCAN_ENABLE_PORT, $excluded plain flops kept out" \
    "$flops scan flops, [llength $plain] plain registers [lrange $plain 0 2], [llength $off_enable] SE elsewhere [lrange $off_enable 0 2]"
if {$scope eq "placed"} {
    if {!$SCAN_STITCHED} {
        verdict SKIP chains "not stitched in this flow yet, SI pins are tied low (SCAN_STITCHED 0)"
    } else {
        # Each chain runs from scan_in[k] through SI and QN of its flops, and through the partitions
        # from their scan_in[k] to scan_out[k], to scan_out[k]. Every flop is on the chain's own clock.
        set faults {}
        set total 0
        set lengths {}
        for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
            set clock [lindex $SCAN_CHAIN_CLOCKS $chain]
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set crossings 0
            while {1} {
                set stops [chain_stops $net]
                if {[llength $stops] != 1} { lappend faults "chain $chain has [llength $stops] ways on after $length flops"; break }
                lassign [lindex $stops 0] kind item bit
                if {$kind eq "port"} {
                    if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $item" }
                    break
                } elseif {$kind eq "block"} {
                    incr crossings
                    set net [[$item findITerm "scan_out\[$bit\]"] getNet]
                } else {
                    incr length
                    set source [clock_port [$item findITerm CLK]]
                    if {$source ne $clock} { lappend faults "[$item getName] in chain $chain is clocked by '$source'" }
                    set net [[$item findITerm QN] getNet]
                }
                if {$net eq "NULL" || $length > $flops} { lappend faults "chain $chain is cut after $length flops"; break }
            }
            incr total $length
            lappend lengths "$length[expr {$crossings ? "+$crossings partitions" : ""}]"
        }
        if {$total != $flops} { lappend faults "chains hold $total of $flops scan flops" }
        expect {![llength $faults]} chains "$SCAN_CHAINS chains through all $flops scan flops ([join $lengths {, }]), each on one clock" \
            "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
    }
}

# Vt mix, on the placed and on the routed design
if {$scope in {placed final}} {
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {$cells ? double([dict get $counts SL]) / $cells : 0.0}]
    expect {$share <= $SLVT_MAX_SHARE} vt-mix \
        [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d), at most %.0f%%" [expr {100 * $share}] $cells \
            [dict get $counts L] [dict get $counts R] [expr {100 * $SLVT_MAX_SHARE}]] \
        [format "SLVT %.1f%% of %d cells, over %.0f%%" [expr {100 * $share}] $cells [expr {100 * $SLVT_MAX_SHARE}]]
}

finish
