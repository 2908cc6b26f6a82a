# Hold cells, cell area and leakage of a routed level at one corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
load_stage $::env(FIGURES_STAGE)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Cells by kind
set hold {}
set hold_count 0
set hold_area 0.0
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold $name
    }
}
puts [format "figures: hold cells %d, %.2f um2" $hold_count $hold_area]
dict for {name count} $hold { puts [format "figures: hold cells of %s %d" $name $count] }
puts [format "figures: standard cells %d, %.2f um2" $cell_count $cell_area]

# Leakage
# Leakage does not depend on activity or wires, so the default activity serves.
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "figures: no total line in the power report"
}
puts [format "figures: leakage at %s %.4f mW" $::env(SIGNOFF_CORNER) [expr {$leakage * 1e3}]]

# Leakage of the hold cells alone
set names {}
foreach inst [$block getInsts] { if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] } }
set hold_leakage 0.0
set counted 0
if {[llength $names]} {
    with_output_to_variable text { report_power -instances [get_cells $names] -digits 6 }
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(hold[0-9]+)\s*$} $line -> internal switching cell_leakage total name]} {
            set hold_leakage [expr {$hold_leakage + $cell_leakage}]
            incr counted
        }
    }
}
if {$counted != [llength $names]} { error "figures: the power report lists $counted of [llength $names] hold cells" }
puts [format "figures: leakage of the hold cells at %s %.4f mW" $::env(SIGNOFF_CORNER) [expr {$hold_leakage * 1e3}]]
