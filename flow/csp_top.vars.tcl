# csp_top layout settings, by stage

# Design
# The partitions are hard macros, with the abstract and timing views of their own placed run.
set SDC_FILES       [list constraints/csp_top.sdc]
set ADDITIONAL_LEFS [list [file join $platform_dir lef fakeram_256x64.lef] $::env(PARTITION_LEF)]
set ADDITIONAL_LIBS [list [file join $platform_dir lib NLDM fakeram_256x64.lib] $::env(PARTITION_LIB)]
set DONT_USE_CELLS {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*
                    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Floorplan
# Four partition columns at a 176.256 um step between two margins of 23.76 um give 741.312 um, and
# two partition rows of 140.4 um around an 86.4 um spine give 371.52 um, so about 2:1. The core is
# 1368 rows of 13688 sites.
set DIE_AREA      {0 0 741.312 371.52}
set CORE_AREA     {1.08 1.08 740.232 370.44}
set PLACE_SITE    asap7sc7p5t
set PIN_EDGES     [list west [file join $flow_dir csp_top.west.pins] east [file join $flow_dir csp_top.east.pins]]
set PIN_LAYER     M4
set PIN_MAX_PITCH 0.288

# Partitions: u_ant0..u_ant3 north (R0), u_ant4..u_ant7 south (MX), pin edges on the spine
# Columns step 176.256 um (a multiple of the 0.054 um site and the 0.048 um M5 pitch), which
# leaves 11.23 um channels; rows sit on the 2.16 um grid of rows and M4 tracks.
set MACRO_MASTER       csp_ant
set MACRO_COLUMNS      4
set MACRO_ORIGIN_X     23.76
set MACRO_PITCH_X      176.256
set MACRO_ROW_Y        {228.96 2.16}
set MACRO_ROW_ORIENT   {R0 MX}
# The south row runs east to west, so the core scan chains step from u_ant3 to u_ant4 across the
# spine rather than across the die.
set MACRO_ROW_RUNS     {eastward westward}
set MACRO_ROWS_HALO_X  1.08
set MACRO_ROWS_HALO_Y  1.08
set MACRO_MAX_GAP      12.0

# Spine regions
# No regions. Once the scan swap kept its flops in it, the egress region cost 450 ps at placement
# on the egress FIFO's read multiplexer, and the placer does better without it.
set SPINE_REGIONS {}

# Routing
# Every third M7 track from the die's west edge (k = 0, 3, 6, ...) belongs to the SoC.
set M7_TRACK_OFFSET   0.016
set M7_TRACK_PITCH    0.064
set M7_RESERVED_EVERY 3
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# Clock tree
# Trunks run on M6 and M7. The partitions are sinks with the insertion delay of their views.
set MIN_CLK_ROUTING_LAYER M6
set MAX_CLK_ROUTING_LAYER M7
set CTS_HANG_MASTERS  {}
set CTS_BUFFERS       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER   BUFx12_ASAP7_75t_L
set CTS_MAX_SKEW      30
set CTS_MAX_SLEW      60

# Repair
# Margins from the correlation of each stage's estimate with sign-off (design plan, Repair margins).
# The kit's delay cells are barred with the other weak cells, but most hold repair here is on
# scan shift paths, where one delay cell does the work of two buffers.
set SETUP_MARGIN      10
set HOLD_MARGIN       8
set HOLD_CELLS        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The scan enable's live budget in shift mode, which the ECO stage repairs hold against (flow/eco.tcl),
# and how much earlier the enable arrives there than in the flow's own view, per corner: the largest
# amount by which the flow's hold slack at a scan-enable pin exceeded the flat timing's on the routed
# layout of run r19, over the pins whose flat slack was under 60 ps (30.3 ps at SS, 18.6 ps at FF;
# design plan, Repair margins; make scan-enable-correlation checks the gap that remains)
set SCAN_ENABLE_EARLY_SDC [list flow/csp_top_scan_enable_early.sdc]
set SCAN_ENABLE_LIVE_SDC [list tests/shift/top_live_enable.sdc {*}$SCAN_ENABLE_EARLY_SDC]
set SCAN_ENABLE_EARLY     {SS 31 FF 19}

# Scan
# Synchroniser flops (stage1, stage2 of every synchroniser) stay plain and out of the chains.
set SCAN_ENABLE_PORT  scan_en
set SCAN_CHAINS       6
set SCAN_STITCHED     1
set SCAN_CHAIN_CLOCKS {clk_core clk_core clk_core clk_core clk_phy clk_phy}
set SCAN_CHAIN_START  {clk_core west clk_phy west}
set SCAN_CHAIN_CUT    rows
# The core chains come out of the last partition and end on top flops.
set SCAN_CHAIN_HEADS  {0 u_ant7/scan_out[0] 1 u_ant7/scan_out[1] 2 u_ant7/scan_out[2] 3 u_ant7/scan_out[3]}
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

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set FILL_CELLS        {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Targets held by the floorplan check
# The plan sets no utilization at the top, where the partitions fill most of the core.
set TARGET_UTILIZATION {}
set SLVT_MAX_SHARE     0.25
set TARGET_TOP_ROUTING_LAYER M7
