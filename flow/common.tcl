# Set-up for every stage: libraries, the design, constraints and saves

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
source [file join $flow_dir $level.vars.tcl]

# Hooks for what a router offers beyond OpenROAD's commands; PNR_HOOKS may name a file that
# redefines them.
proc cts_options {} { return {} }
proc even_clock_tree {} {}
proc eco_repair_options {} { return {} }
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Cell libraries of a corner, in the versions that sign-off reads (the oldest where the kit has two)
proc cell_libraries {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]] 0]
        }
    }
    return $files
}

# Macro views of a corner: a view named for a corner (such as csp_ant_SS.lib) is taken in the
# version of the corner asked for, and single views as they are. The name is matched for any corner,
# since make names the partition's view once for the default corner while a view of the top at
# another corner runs with SIGNOFF_CORNER set to that corner.
proc macro_libraries {corner} {
    lmap lib $::ADDITIONAL_LIBS { regsub {_(SS|TT|FF)\.lib$} $lib "_$corner.lib" }
}

# Stages that repair at several corners read each corner's libraries and time it in a scene of
# its own, with the constraints read for that corner, so that each gets its own derates.
proc stage_corners {} {
    if {[info exists ::env(FLOW_CORNERS)]} { return $::env(FLOW_CORNERS) }
    return [list $::env(SIGNOFF_CORNER)]
}

proc read_libraries {{corners {}}} {
    global platform_dir
    if {![llength $corners]} { set corners [stage_corners] }
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach lef $::ADDITIONAL_LEFS { read_lef $lef }
    foreach corner $corners {
        foreach file [cell_libraries $corner] { read_liberty $file }
    }
    foreach lib [lsort -unique [concat {*}[lmap corner $corners { macro_libraries $corner }]]] { read_liberty $lib }
    set_dont_use $::DONT_USE_CELLS
}

# Hold repair with the kit's delay cells, which every other repair leaves alone: as port buffers
# or slew buffers they only slow the paths down.
proc repair_hold {args} {
    if {[info exists ::HOLD_CELLS]} { unset_dont_use $::HOLD_CELLS }
    repair_timing -hold {*}$args
    if {[info exists ::HOLD_CELLS]} { set_dont_use $::HOLD_CELLS }
}

# Port nets that meet only buffers are left alone from here on: setup repair can take a port's
# buffer out, and sign-off wants a buffer between every port and its logic.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} continue
        set buffered 1
        foreach iterm [$net getITerms] {
            set cells [get_lib_cells */[[[$iterm getInst] getMaster] getName]]
            if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} {
                set buffered 0
                break
            }
        }
        if {$buffered} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "port buffers: $kept port nets kept"
}

# Same files as sign-off reads, with the same mode and corner variables.
proc read_constraints {{corners {}}} {
    if {![llength $corners]} { set corners [stage_corners] }
    if {[llength $corners] == 1} {
        foreach sdc $::SDC_FILES { read_sdc $sdc }
    } else {
        foreach corner $corners {
            set ::SIGNOFF_CORNER $corner
            foreach sdc $::SDC_FILES { read_sdc -mode $::env(SIGNOFF_MODE)_$corner $sdc }
        }
        if {![info exists ::scenes_defined]} {
            foreach corner $corners {
                define_scene $corner -mode $::env(SIGNOFF_MODE)_$corner -liberty [concat [cell_libraries $corner] [macro_libraries $corner]]
            }
            set ::scenes_defined 1
        }
    }
    source [file join $::platform_dir setRC.tcl]
}

# Scan enable live in shift mode
# The top's constraints hold its scan enable in shift mode, so neither sign-off nor a stage's usual
# scenes time the enable's tree into the scan-enable pins. Where the level names the enable's live
# budget (SCAN_ENABLE_LIVE_SDC, the form in which the tree is timed flat outside sign-off), this adds
# a scene of mode shift with the enable live at each corner and returns their names, so that a repair
# gives those pins the flow's hold margin like every other endpoint. With early 0 the files named in
# SCAN_ENABLE_EARLY_SDC are left out, for the correlation that derives them.
proc live_enable_scenes {{early 1}} {
    if {![info exists ::SCAN_ENABLE_LIVE_SDC]} { return {} }
    set files {}
    foreach file $::SCAN_ENABLE_LIVE_SDC {
        if {!$early && [info exists ::SCAN_ENABLE_EARLY_SDC] && $file in $::SCAN_ENABLE_EARLY_SDC} continue
        lappend files $file
    }
    set scenes {}
    set ::SIGNOFF_MODE shift
    foreach corner [stage_corners] {
        set ::SIGNOFF_CORNER $corner
        foreach sdc [concat $::SDC_FILES $files] { read_sdc -mode shift_$corner $sdc }
        define_scene shift_$corner -mode shift_$corner -liberty [concat [cell_libraries $corner] [macro_libraries $corner]]
        lappend scenes shift_$corner
    }
    unset ::SIGNOFF_MODE
    return $scenes
}

# Port buffering and repair leave nets under case analysis alone, so the test controls are released
# for them in every mode, which gives the scan enable its buffer tree within the limits, and held
# at their values again afterwards.
proc with_test_controls_released {script} {
    set modes [expr {[info exists ::scenes_defined] ? [lmap corner [stage_corners] { string cat $::env(SIGNOFF_MODE)_$corner }] : {{}}}]
    set held {}
    foreach mode $modes {
        if {$mode ne ""} { set_mode $mode }
        foreach port [get_ports {scan_en test_mode}] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} { lappend held [list $mode $value $port] }
        }
    }
    foreach entry $held {
        lassign $entry mode value port
        if {$mode ne ""} { set_mode $mode }
        unset_case_analysis $port
    }
    uplevel 1 $script
    foreach entry $held {
        lassign $entry mode value port
        if {$mode ne ""} { set_mode $mode }
        set_case_analysis $value $port
    }
    if {[lindex $modes 0] ne ""} { set_mode [lindex $modes 0] }
}

proc load_netlist {netlist} {
    read_libraries
    read_verilog $netlist
    link_design $::level
    read_constraints
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::results_dir $name.odb]
    read_constraints
}

proc save_stage {name} {
    write_db [file join $::results_dir $name.odb]
    write_def [file join $::results_dir $name.def]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Scan chains
# Removes the driver of a net that feeds nothing, and goes on up through buffers and tie cells.
proc drop_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || $driver eq ""} return
        if {![regexp {^(BUF|HB[0-9]|TIELO|TIEHI)} [[$driver getMaster] getName]]} return
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place of macro slot k: rows in the order of MACRO_ROW_Y, each filled in the direction that
# MACRO_ROW_RUNS gives it (eastward unless named westward).
proc macro_slot {slot} {
    set row [expr {$slot / $::MACRO_COLUMNS}]
    set column [expr {$slot % $::MACRO_COLUMNS}]
    if {[info exists ::MACRO_ROW_RUNS] && [lindex $::MACRO_ROW_RUNS $row] eq "westward"} {
        set column [expr {$::MACRO_COLUMNS - 1 - $column}]
    }
    list [expr {$::MACRO_ORIGIN_X + $column * $::MACRO_PITCH_X}] [lindex $::MACRO_ROW_Y $row] [lindex $::MACRO_ROW_ORIENT $row]
}

# Port bits in the order of a pin order file: a port, a bus (LSB first) or a slice such as
# ing_data[63:32] per line. Unless the file holds only part of the ports, every signal port
# must be listed exactly once.
proc read_pin_order {block file {complete 1}} {
    set bits {}
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $line -> bus high low]} {
            for {set index $low} {$index <= $high} {incr index} {
                if {[$block findBTerm "$bus\[$index\]"] eq "NULL"} { error "$file: $bus\[$index\] is no port" }
                lappend bits "$bus\[$index\]"
            }
        } elseif {[$block findBTerm $line] ne "NULL"} {
            lappend bits $line
        } else {
            set indexed {}
            foreach bterm [$block getBTerms] {
                set prefix "$line\["
                if {[string first $prefix [$bterm getName]] == 0 && [regexp {\[([0-9]+)\]$} [$bterm getName] -> index]} {
                    lappend indexed [list $index [$bterm getName]]
                }
            }
            if {![llength $indexed]} { error "$file: $line is no port" }
            lappend bits {*}[lmap bit [lsort -integer -index 0 $indexed] { lindex $bit 1 }]
        }
    }
    close $channel
    check_pin_order $block $file $bits $complete
    return $bits
}

proc check_pin_order {block file bits {complete 1}} {
    foreach name [lsort -unique $bits] {
        set count [llength [lsearch -all -exact $bits $name]]
        if {$count != 1} { error "$file: port $name is listed $count times" }
    }
    if {!$complete} return
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set count [llength [lsearch -all -exact $bits $name]]
        if {$count != 1} { error "$file: port $name is listed $count times" }
    }
}
