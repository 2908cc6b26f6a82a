# gatesyn script: gatesyn tools/synth.tcl TOP FILELIST OUTDIR
lassign $argv top filelist outdir
if {$outdir eq ""} { error "usage: gatesyn tools/synth.tcl TOP FILELIST OUTDIR" }
set kit [file join $::env(FLOW_HOME) platforms asap7]
set libdir [file join $kit lib NLDM]

# Libraries at SS
# LVT comes first, so flops and clock buffers default to it; the banks come last because the
# first file sets the units.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob -directory $libdir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
read_liberty [file join $libdir fakeram_256x64.lib]
read_lef -tech [file join $kit lef asap7_tech_1x_201209.lef]
read_lef -library [file join $kit lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef -library [file join $kit lef fakeram_256x64.lef]

# Cells kept out
# DFFHQx4 and the set/reset flop have no scan twin, so every register must map to DFFHQN or DFFLQN.
# Scan flops come in after the floorplan. Clock gating stays off, so clock gates are only those
# that the RTL instantiates.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
# Flops stay LVT, the first Vt of the plan.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Register policy
# Registers keep their RTL names and polarity, so that the layout stays comparable register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set includes {}
set channel [open $filelist r]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} { lappend includes {*}[split [string trimright $dir +] +]; continue }
    lappend sources $line
}
close $channel
set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
}
read_rtl {*}$options {*}$sources

# Constraints of the func mode at SS
# The SDC may read only below PLATFORM_DIR and the listed folder, and the grade reads the kit.
set ::env(PLATFORM_DIR) $kit
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Synthesis margin
# The estimate came out about 70 ps kinder than placement on the partition's adders, so synthesis
# aims that much past the sign-off uncertainty.
set sdc_setup_uncertainty {clk_core 35 clk_phy 45}
foreach clock [all_clocks] {
    set uncertainty [dict get $sdc_setup_uncertainty [get_name $clock]]
    set_clock_uncertainty -setup [expr {$uncertainty + 0.06 * [get_property $clock period]}] $clock
}

synthesize -stages [file join $outdir synth_stages]
report_results > [file join $outdir synth_results.rpt]
report_cell_usage > [file join $outdir synth_cells.rpt]
write_netlist [file join $outdir synth.v]
