# csp_top layout settings, by stage

# Design
# The partitions are hard macros, with the abstract and timing views of their own placed run.
set SDC_FILES       [list constraints/csp_top.sdc]
set ADDITIONAL_LEFS [list [file join $platform_dir lef fakeram_256x64.lef] $::env(PARTITION_LEF)]
set ADDITIONAL_LIBS [list [file join $platform_dir lib NLDM fakeram_256x64.lib] $::env(PARTITION_LIB)]
set DONT_USE_CELLS {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*
                    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Floorplan
# 1178 rows of 11813 sites, so the core is whole rows and sites.
set DIE_AREA      {0 0 640.062 320.22}
set CORE_AREA     {1.08 1.08 638.982 319.14}
set PLACE_SITE    asap7sc7p5t
set PIN_EDGES     [list west [file join $flow_dir csp_top.west.pins] east [file join $flow_dir csp_top.east.pins]]
set PIN_LAYER     M4
set PIN_MAX_PITCH 0.288

# Partitions: u_ant0..u_ant3 north (R0), u_ant4..u_ant7 south (MX), pin edges on the spine
# Columns step 151.2 um (a multiple of the 0.054 um site and the 0.048 um M5 pitch), which
# leaves 11.18 um channels; rows sit on the 2.16 um grid of rows and M4 tracks.
set MACRO_MASTER       csp_ant
set MACRO_COLUMNS      4
set MACRO_ORIGIN_X     23.76
set MACRO_PITCH_X      151.2
set MACRO_ROW_Y        {192.24 2.16}
set MACRO_ROW_ORIENT   {R0 MX}
set MACRO_ROWS_HALO_X  1.08
set MACRO_ROWS_HALO_Y  1.08
set MACRO_MAX_GAP      12.0

# Spine regions
# The weight engine's request and egress registers are held at the east end, next to their pins.
# Left free, the placer pulled them 400 um west towards the entry table. The ingress FIFOs find the
# west end unaided, and a region for them cost 600 ps on their paths to the partitions.
set SPINE_REGIONS {
    egress {u_readout.request_tag* u_readout.we_* u_readout.g_entry*} {470.0 128.0 638.0 191.0}
}

# Routing
# Every third M7 track from the die's west edge (k = 0, 3, 6, ...) belongs to the SoC.
set M7_TRACK_OFFSET   0.016
set M7_TRACK_PITCH    0.064
set M7_RESERVED_EVERY 3
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Scan
# Synchroniser flops (stage1, stage2 of every synchroniser) stay plain and out of the chains.
set SCAN_ENABLE_PORT  scan_en
set SCAN_CHAINS       6
set SCAN_STITCHED     0
set UNCONSTRAINED_WAIVED [list {scan_out\[[0-3]\]}]
set UNCONSTRAINED_REASON "the core chains end in the partitions, whose scan_out is tied low until stitching"
set SCAN_EXCLUDE      {*.stage1* *.stage2*}
set TIELO_CELL        TIELOx1_ASAP7_75t_L

# Taps and power
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_L
set TAP_DISTANCE      25
set PDN_TCL           [file join $flow_dir pdn_top.tcl]
set SUPPLY_PIN_LAYER  M9
set M6_SYMMETRIC      0

# Placement
set PLACE_DENSITY     0.60

# Targets held by the floorplan check
# The plan sets no utilization at the top, where the partitions fill most of the core.
set TARGET_UTILIZATION {}
set SLVT_MAX_SHARE     0.25
set TARGET_TOP_ROUTING_LAYER M7
