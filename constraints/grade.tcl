# Industrial grade on top of the kit, sourced at the end of each level's SDC

proc grade_setting {name} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    error "grade.tcl: $name is not set"
}

proc grade_kit_dir {} {
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    } elseif {[info exists ::env(FLOW_HOME)]} {
        set platform [file join $::env(FLOW_HOME) platforms asap7]
    } else {
        error "grade.tcl: neither PLATFORM_DIR nor FLOW_HOME names the kit"
    }
    set dir [file join $platform lib NLDM]
    if {![file isdirectory $dir]} { error "grade.tcl: no Liberty folder at $dir" }
    return $dir
}

# Smallest default_max_transition in ps among the kit's plain Liberty files for this corner
# and the macros' single views. Gzipped files are skipped, since some tools read no gzip here.
proc grade_kit_transition {dir corner} {
    set limit ""
    foreach file [glob -nocomplain -directory $dir *_${corner}_*.lib fakeram*.lib] {
        set channel [open $file r]
        set head [read $channel 4000]
        close $channel
        if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $head -> value]} continue
        set scale 1.0
        if {[regexp {time_unit\s*:\s*"1ns"} $head]} { set scale 1000.0 }
        set value [expr {$value * $scale}]
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    if {$limit eq ""} { error "grade.tcl: no default_max_transition found in $dir" }
    return $limit
}

# Libraries loaded from the kit that have no file for this corner, such as the banks' single view
proc grade_typical_only {dir corner} {
    set names {}
    foreach lib [get_libs *] {
        set name [get_name $lib]
        set views [glob -nocomplain -directory $dir ${name}.lib* ${name}_*.lib*]
        if {![llength $views]} continue
        if {![llength [lsearch -all -inline $views *_${corner}_*]]} { lappend names $name }
    }
    return $names
}

set grade_corner [grade_setting SIGNOFF_CORNER]
switch $grade_corner {
    SS { set grade_aging 1.06 }
    FF - TT { set grade_aging 1.00 }
    default { error "grade.tcl: unknown corner $grade_corner" }
}
set grade_kit [grade_kit_dir]

# Cells and nets
# Cells carry 5% of variation on each side, and end of life at the slow corner only.
set_timing_derate -cell_delay -late [expr {1.05 * $grade_aging}]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# Typical-only libraries
# The banks have one typical view, so they take 10% on each side instead of 5%.
foreach library [grade_typical_only $grade_kit $grade_corner] {
    set_timing_derate -cell_delay -late [expr {1.10 * $grade_aging}] [get_lib_cells $library/*]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells $library/*]
}

# Transition limits
set grade_kit_limit [grade_kit_transition $grade_kit $grade_corner]
set_max_transition [expr {min(100.0, $grade_kit_limit)}] [current_design]
set_max_transition -clock_path [expr {min(60.0, $grade_kit_limit)}] [all_clocks]
