# Netlist of a layout database for eqcheck, with the scan outputs taken off.
read_db $::env(EQ_DB)
set block [ord::get_db_block]
foreach name $::env(EQ_REMOVE) {
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
            set net [$bterm getNet]
            # The flow marks port nets do-not-touch, and a marked net's port cannot be taken off.
            $net setDoNotTouch 0
            odb::dbBTerm_destroy $bterm
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQ_NETLIST)
