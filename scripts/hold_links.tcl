# Hold paths of one stage at one corner, for the hold diagnosis (scripts/hold_diagnosis.py)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(HOLD_DB)
read_constraints

# Parasitics of the stage
switch -glob $::env(HOLD_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef         { read_spef $::env(HOLD_PARASITICS) }
    default        { error "hold links: unknown parasitics $::env(HOLD_PARASITICS)" }
}

# Worst hold path of every endpoint under the cap
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MAX) -format json > $::env(HOLD_OUT).json

# Scan links and registers
# A line per register: its name, master, clock leaf net and place, and the driver of its SI pin.
set block [ord::get_db_block]
set channel [open $::env(HOLD_OUT).registers.tsv w]
puts $channel "register\tmaster\tleaf\tx_um\ty_um\tsi_driver"
set units [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    set leaf [expr {[$clock getNet] eq "NULL" ? "" : [[$clock getNet] getName]}]
    set driver ""
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set net [$si getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        foreach bterm [$net getBTerms] { set driver [$bterm getName] }
    }
    set box [$inst getBBox]
    puts $channel [join [list [$inst getName] [$master getName] $leaf \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $driver] \t]
}
close $channel
puts "hold links: wrote $::env(HOLD_OUT).json and $::env(HOLD_OUT).registers.tsv"
