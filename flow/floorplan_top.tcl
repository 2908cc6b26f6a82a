source [file join [file dirname [info script]] common.tcl]
load_netlist [file join $results_dir synth.v]

# Outline and rows
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source [file join $platform_dir openRoad make_tracks.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# M7 tracks without the reserved ones
# The kit's M7 grid is replaced by the tracks k = 1, 2 (mod 3), so the router never sees a
# reserved track.
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set pitch [expr {round($M7_TRACK_PITCH * $dbu)}]
set step [expr {$M7_RESERVED_EVERY * $pitch}]
for {set k 1} {$k < $M7_RESERVED_EVERY} {incr k} {
    set origin [expr {round($M7_TRACK_OFFSET * $dbu) + $k * $pitch}]
    $grid addGridPatternX $origin [expr {($width - $origin) / $step + 1}] $step
}
set origin [expr {round($M7_TRACK_OFFSET * $dbu)}]
$grid addGridPatternY $origin [expr {($height - $origin) / $pitch + 1}] $pitch

# Partitions
# Taken by master and name order, so u_ant0..u_ant3 fill the north row west to east and u_ant4..u_ant7
# the south row east to west. The south row is mirrored so that its pins face the spine.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} { lappend partitions [list [$inst getName] $inst] }
}
set slots [expr {$MACRO_COLUMNS * [llength $MACRO_ROW_Y]}]
if {[llength $partitions] != $slots} {
    error "floorplan: [llength $partitions] instances of $MACRO_MASTER for $slots slots"
}
set slot 0
foreach entry [lsort -dictionary -index 0 $partitions] {
    lassign [macro_slot $slot] x y orientation
    place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation -exact
    [lindex $entry 1] setPlacementStatus FIRM
    incr slot
}

# Spine regions
# Members must be placed inside their box; other cells may share it.
foreach {name patterns box} $SPINE_REGIONS {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { $region addInst $inst; incr members; break }
        }
    }
    if {!$members} { error "floorplan: region $name takes no cell" }
    puts "floorplan: region $name holds $members cells"
}

# Pins
# Each edge's order file runs south to north, centred on the spine.
set layer [$tech findLayer $PIN_LAYER]
set track_pitch 0.048
set track_offset 0.012
set pin_size [list 0.192 [expr {double([$layer getWidth]) / $dbu}]]
set partition_height [expr {double([[[lindex $partitions 0 1] getMaster] getHeight]) / $dbu}]
set spine [expr {([lindex $MACRO_ROW_Y 0] + [lindex $MACRO_ROW_Y 1] + $partition_height) / 2}]
set listed {}
foreach {edge file} $PIN_EDGES {
    set names [read_pin_order $block $file 0]
    lappend listed {*}$names
    set room [expr {([lindex $CORE_AREA 3] - [lindex $CORE_AREA 1]) / [llength $names]}]
    set pitch [expr {floor(min($room, $PIN_MAX_PITCH) / $track_pitch + 1e-6) * $track_pitch}]
    set y [expr {$track_offset + round(($spine - $pitch * ([llength $names] - 1) / 2 - $track_offset) / $track_pitch) * $track_pitch}]
    set x [expr {$edge eq "west" ? [lindex $pin_size 0] / 2 : [lindex $DIE_AREA 2] - [lindex $pin_size 0] / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $PIN_LAYER -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    puts [format "floorplan: %d pins on the %s edge at a pitch of %.3f um" [llength $names] $edge $pitch]
}
check_pin_order $block "the pin order files" $listed

save_stage 2_1_floorplan
