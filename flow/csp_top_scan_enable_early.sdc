# Flow-only addition to the top's live scan enable (tests/shift/top_live_enable.sdc), read after it by
# the ECO stage's shift-mode scenes. The flat timing of the enable's tree takes clk_core's mean
# arrival over every register of the block, the partitions' included; the flow sees the partitions
# as hard macros, so its mean is over the top's registers only, which the clock reaches later. The
# enable's early arrival on clk_core moves earlier by that measured gap at the corner
# (SCAN_ENABLE_EARLY, in ps, set in flow/csp_top.vars.tcl), so that the flow's hold repair on the
# scan-enable pins sees what the flat timing sees. clk_phy reaches no partition and keeps its form.
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-[dict get $::SCAN_ENABLE_EARLY [grade_setting SIGNOFF_CORNER]]}] \
    -add_delay [get_ports scan_en]
