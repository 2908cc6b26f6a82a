# csp_ant layout settings, by stage

# Design
set SDC_FILES       [list constraints/csp_ant.sdc]
set ADDITIONAL_LEFS [list [file join $platform_dir lef fakeram_256x64.lef]]
set ADDITIONAL_LIBS [list [file join $platform_dir lib NLDM fakeram_256x64.lib]]

# Cells kept out of repair, as in synthesis; flops stay LVT
set DONT_USE_CELLS {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*
                    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Floorplan
# Banks (12 x 702.2 um2) and the first scan netlist's cells and taps (3,530 um2) make 11,957 um2,
# so 53% needs 22,560 um2 of core. Six bank columns set the width at 3016 sites, hence 512 rows.
# The core is centred in the die so that the M6 straps can be symmetric.
set DIE_AREA      {0 0 165.024 140.4}
set CORE_AREA     {1.08 1.08 163.944 139.32}
set PLACE_SITE    asap7sc7p5t
set PIN_EDGES     [list south [file join $flow_dir csp_ant.pins]]
set PIN_LAYER     M5
set PIN_CLOCK     clk_core

# Banks, two rows of six, each with its pin channel on the west side
# Origins are multiples of 2.16 um in y so that the M4 pins sit on tracks and rows. The east column
# ends 0.02 um inside the core, since a strip of rows narrower than 14 um would get no taps. The
# north row stays 4.44 um under the core's top edge: 2.16 um higher, the grid gained an extra M6
# strap along the top and lost its symmetry.
set MACRO_MASTER      fakeram_256x64
set MACRO_ROW_ORIENT  {R0 R0}
set MACRO_COLUMNS     6
set MACRO_ORIGIN_X    12.204
set MACRO_PITCH_X     27.0
set MACRO_ROW_Y       {92.88 49.68}
set MACRO_CHANNEL     10.0
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.54

# Taps and power
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_L
set TAP_DISTANCE      25
set PDN_TCL           [file join $flow_dir pdn_ant.tcl]
set SUPPLY_PIN_LAYER  M6
# Supply pins of the abstract in pieces of this length (um), for the top's IR solver (abstract.tcl)
set ABSTRACT_SUPPLY_PIECE 5.0
set M6_SYMMETRIC      1

# Scan
set SCAN_ENABLE_PORT  scan_en
set SCAN_CHAINS       4
set SCAN_STITCHED     1
set SCAN_CHAIN_CLOCKS {clk_core clk_core clk_core clk_core}
set SCAN_CHAIN_HEADS  {}
set SCAN_CHAIN_START  {clk_core west}
set SCAN_CHAIN_CUT    columns
set SCAN_EXCLUDE      {}
set TIELO_CELL        TIELOx1_ASAP7_75t_L

# Placement
set PLACE_DENSITY     0.60
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Clock tree
# Trunks run on M5 and M6. LVT buffers only, as the first Vt of the plan.
set MIN_CLK_ROUTING_LAYER M5
set MAX_CLK_ROUTING_LAYER M6
set CTS_HANG_MASTERS  {fakeram_256x64}
set MACRO_CLOCK_PIN   clk
set CTS_BUFFERS       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER   BUFx12_ASAP7_75t_L
set CTS_MAX_SKEW      30
set CTS_MAX_SLEW      60

# Repair
# Margins from the correlation of each stage's estimate with sign-off (design plan, Repair margins).
# The kit's delay cells, barred with the other weak cells, do hold repair, where one delay cell does
# the work of two buffers.
set SETUP_MARGIN      10
set HOLD_MARGIN       8
set HOLD_CELLS        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set FILL_CELLS        {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Targets held by the floorplan check
set TARGET_UTILIZATION {48 58}
set SLVT_MAX_SHARE     0.25
set TARGET_TOP_ROUTING_LAYER M6
