# csp_ant layout settings, by stage

# Design
set SDC_FILES       [list constraints/csp_ant.sdc]
set ADDITIONAL_LEFS [list [file join $platform_dir lef fakeram_256x64.lef]]
set ADDITIONAL_LIBS [list [file join $platform_dir lib NLDM fakeram_256x64.lib]]

# Cells kept out of repair, as in synthesis; flops stay LVT
set DONT_USE_CELLS {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*
                    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Floorplan
# 454 rows, with the core centred in the die so that the M6 straps can be symmetric.
set DIE_AREA      {0 0 140.022 124.74}
set CORE_AREA     {1.08 1.08 138.942 123.66}
set PLACE_SITE    asap7sc7p5t
set PIN_EDGES     [list south [file join $flow_dir csp_ant.pins]]
set PIN_LAYER     M5
set PIN_CLOCK     clk_core

# Banks, two rows of four, each with its pin channel on the west side
# Origins are multiples of 2.16 um in y so that the M4 pins sit on tracks and rows.
set MACRO_MASTER      fakeram_256x64
set MACRO_ROW_ORIENT  {R0 R0}
set MACRO_COLUMNS     4
set MACRO_ORIGIN_X    26.244
set MACRO_PITCH_X     27.0
set MACRO_ROW_Y       {79.92 36.72}
set MACRO_CHANNEL     10.0
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.54

# Taps and power
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_L
set TAP_DISTANCE      25
set PDN_TCL           [file join $flow_dir pdn_ant.tcl]
set SUPPLY_PIN_LAYER  M6
set M6_SYMMETRIC      1

# Scan
set SCAN_ENABLE_PORT  scan_en
set SCAN_CHAINS       4
set SCAN_STITCHED     0
set SCAN_EXCLUDE      {}
set TIELO_CELL        TIELOx1_ASAP7_75t_L

# Placement
set PLACE_DENSITY     0.60
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# Targets held by the floorplan check
set TARGET_UTILIZATION {48 58}
set SLVT_MAX_SHARE     0.25
set TARGET_TOP_ROUTING_LAYER M6
