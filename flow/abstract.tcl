set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage 6_final

# Routed abstract
# Occupied layers are blocked whole, since the top never routes over a partition below M7. The
# top's own abstract then opens its reserved M7 tracks again (below).
set lef [file join $results_dir $level.lef]
write_abstract_lef -bloat_occupied_layers $lef

# Supply pins in pieces
# The top's IR solver feeds a block's whole current through one point at the middle of each of
# its supply pin rectangles, so a strap written whole takes the partition's 100 mA at its middle
# alone. A level that sets ABSTRACT_SUPPLY_PIECE (the partition) writes each strap as abutting
# pieces of about that many um, whose union is the strap, so that the load enters along the strap
# as the partition's cells draw it. The top's own abstract, for hand-off, keeps its straps whole.
proc split_supply_pins {lef piece_um} {
    set dbu 1000
    set piece [expr {round($piece_um * $dbu)}]
    set channel [open $lef r]
    set lines [split [read $channel] \n]
    close $channel
    set out {}
    set pin ""
    set layer ""
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { set layer $name }
        if {$pin in {VDD VSS} && $layer eq $::SUPPLY_PIN_LAYER
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
            # pieces along the longer side
            set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
            lassign [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}] start end
            set count [expr {max(1, round(double($end - $start) / $piece))}]
            for {set i 0} {$i < $count} {incr i} {
                set a [expr {$start + ($end - $start) * $i / $count}]
                set b [expr {$start + ($end - $start) * ($i + 1) / $count}]
                set box [expr {$horizontal ? [list $a $y0 $b $y1] : [list $x0 $a $x1 $b]}]
                lappend out "${indent}RECT [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]] ;"
            }
            incr pieces $count
            continue
        }
        lappend out $line
    }
    if {!$pieces} { error "split_supply_pins: no $::SUPPLY_PIN_LAYER supply pin rectangles in $lef" }
    set channel [open $lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "split_supply_pins: $pieces pieces of about $piece_um um"
}
if {[info exists ABSTRACT_SUPPLY_PIECE]} { split_supply_pins $lef $ABSTRACT_SUPPLY_PIECE }

# Reserved M7 tracks
# The SoC routes its buses over the top on the reserved M7 tracks, so the top writes its M7
# obstruction as strips between them. Each strip keeps the layer's spacing from a min-width wire on
# a reserved track and covers the two free tracks between, where all the top's own M7 wires lie
# (make check-m7 checks both). A strip is 0.096 um wide, and the kit's spacing table asks 0.072 um
# from M7 that wide, so the strips take the min width as their design rule width, as the min-width
# wires under them would.
proc open_reserved_m7_tracks {lef} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m7 [$tech findLayer M7]
    set width [$m7 getWidth]
    set keepout [expr {$width / 2 + [$m7 getSpacing]}]
    set die [[ord::get_db_block] getDieArea]
    set outline_width [expr {[$die xMax] - [$die xMin]}]
    set outline_height [expr {[$die yMax] - [$die yMin]}]
    set offset [expr {round($::M7_TRACK_OFFSET * $dbu)}]
    set step [expr {round($::M7_TRACK_PITCH * $::M7_RESERVED_EVERY * $dbu)}]

    # Strips between the reserved tracks, counted from the west edge
    set strips {}
    set tracks 0
    set west 0
    for {set centre $offset} {$centre - $width / 2 <= $outline_width} {incr centre $step} {
        if {$centre - $keepout > $west} { lappend strips [list $west [expr {$centre - $keepout}]] }
        set west [expr {$centre + $keepout}]
        incr tracks
    }
    if {$west < $outline_width} { lappend strips [list $west $outline_width] }

    # M7 rectangles of the obstruction replaced
    set channel [open $lef r]
    set lines [split [read $channel] \n]
    close $channel
    set out {}
    set in_obs 0
    set layer ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer] && $layer eq "M7"} {
            lappend out "${indent}LAYER M7 DESIGNRULEWIDTH [format %.3f [expr {double($width) / $dbu}]] ;"
            foreach strip $strips {
                lassign $strip x0 x1
                lappend out "$indent RECT  [join [lmap value [list $x0 0 $x1 $outline_height] { format %.3f [expr {double($value) / $dbu}] }]] ;"
            }
            incr replaced
            continue
        }
        if {$in_obs && $layer eq "M7"} {
            if {![regexp {^\s*RECT\s} $line]} { error "open_reserved_m7_tracks: unexpected M7 obstruction line in $lef: $line" }
            continue
        }
        lappend out $line
    }
    if {$replaced != 1} { error "open_reserved_m7_tracks: $replaced M7 obstructions in $lef, expected one" }
    set channel [open $lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "open_reserved_m7_tracks: [llength $strips] M7 strips, $tracks reserved tracks open"
}
if {[info exists M7_RESERVED_EVERY]} { open_reserved_m7_tracks $lef }
