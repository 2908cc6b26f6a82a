# Plants one fault of each kind that the floorplan check must catch, in a copy of the placed design.
source [file join [file dirname [info script]] .. common.tcl]
read_libraries
read_db [file join $results_dir 3_place.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macros: one bank off its slot, another mirrored
set banks {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] } }
set banks [lsort -dictionary $banks]
set moved [$block findInst [lindex $banks 0]]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex [$moved getLocation] 0] + $dbu / 2}] [lindex [$moved getLocation] 1]
[$block findInst [lindex $banks 1]] setPlacementStatus PLACED
[$block findInst [lindex $banks 1]] setOrient MX

# Keep-outs: a cell dropped against a bank
set bank [$block findInst [lindex $banks 2]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] getName] ne $TIELO_CELL} {
        $inst setLocation [expr {[[$bank getBBox] xMin] - $dbu / 4}] [[$bank getBBox] yMin]
        break
    }
}

# Pins: one pin on the north edge
set bterm [$block findBTerm rd_req_valid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set layer [$box getTechLayer]; set width [$box getDX]; set depth [$box getDY] }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer $dbu [expr {$top - $depth}] [expr {$dbu + $width}] $top
$bpin setPlacementStatus FIRM

# Supply: one cell's VDD off the grid
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL"} { $supply disconnect; break }
}

# Chains: one flop's SI taken off its chain and tied to its own QN
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    break
}

# Aspect: the die stretched to half again its width
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dx] / 2}] [$die yMax]]

# Vt mix: every other cell swapped for its SLVT twin
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
    if {[incr swapped] % 2} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}

write_def [file join $results_dir selftest broken.def]
