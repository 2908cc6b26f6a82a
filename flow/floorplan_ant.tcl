source [file join [file dirname [info script]] common.tcl]
load_netlist [file join $results_dir synth.v]

# Outline and rows
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source [file join $platform_dir openRoad make_tracks.tcl]
set block [ord::get_db_block]

# Banks
# Taken by master and name order, so bank k lands in slot k whatever the RTL calls it.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} { lappend banks [list [$inst getName] $inst] }
}
set slots [expr {$MACRO_COLUMNS * [llength $MACRO_ROW_Y]}]
if {![llength $banks] || [llength $banks] > $slots} {
    error "floorplan: [llength $banks] instances of $MACRO_MASTER for $slots slots"
}
set slot 0
foreach entry [lsort -dictionary -index 0 $banks] {
    lassign [macro_slot $slot] x y orientation
    place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation -exact
    [lindex $entry 1] setPlacementStatus FIRM
    incr slot
}

# Pins
# The order file lists ports west to east, and the clock goes on the track nearest the middle
# of the edge.
set listed [read_pin_order $block [dict get $PIN_EDGES south]]
set clock $PIN_CLOCK
set split [lsearch -exact $listed $clock]
set west [lrange $listed 0 [expr {$split - 1}]]
set east [lrange $listed [expr {$split + 1}] end]

set track_pitch 0.048
set track_offset 0.012
set margin 3.0
set die_width [lindex $DIE_AREA 2]
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set room [expr {min(($middle - $margin) / [llength $west], ($die_width - $margin - $middle) / [llength $east])}]
set pitch [expr {floor($room / $track_pitch + 1e-6) * $track_pitch}]
# Pins take the layer's own width, which is the only legal one below 0.12 um.
set pin_width [expr {double([[[ord::get_db_tech] findLayer $PIN_LAYER] getWidth]) / [$block getDefUnits]}]
set pin_size [list $pin_width 0.192]
set pin_y [expr {[lindex $pin_size 1] / 2}]

place_pin -pin_name $clock -layer $PIN_LAYER -location [list $middle $pin_y] -pin_size $pin_size -force_to_die_boundary
set count [llength $west]
foreach name $west {
    place_pin -pin_name $name -layer $PIN_LAYER -location [list [expr {$middle - $count * $pitch}] $pin_y] \
        -pin_size $pin_size -force_to_die_boundary
    incr count -1
}
set count 1
foreach name $east {
    place_pin -pin_name $name -layer $PIN_LAYER -location [list [expr {$middle + $count * $pitch}] $pin_y] \
        -pin_size $pin_size -force_to_die_boundary
    incr count
}
puts [format "floorplan: %d banks, %d pins at a pitch of %.3f um" [llength $banks] [llength $listed] $pitch]

save_stage 2_1_floorplan
