# Set-up for every stage: libraries, the design, constraints and saves

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
source [file join $flow_dir $level.vars.tcl]

proc read_libraries {} {
    global platform_dir
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach lef $::ADDITIONAL_LEFS { read_lef $lef }

    set corner $::env(SIGNOFF_CORNER)
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]]
            read_liberty [lindex $files end]
        }
    }
    foreach lib $::ADDITIONAL_LIBS { read_liberty $lib }
    set_dont_use $::DONT_USE_CELLS
}

# Same files as sign-off reads, with the same mode and corner variables.
proc read_constraints {} {
    foreach sdc $::SDC_FILES { read_sdc $sdc }
    source [file join $::platform_dir setRC.tcl]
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
