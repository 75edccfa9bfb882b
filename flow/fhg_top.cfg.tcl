# Top level settings

set TOP fhg_top
set FLOORPLAN_KIND top
set LANE fhg_lane
set SRAM_MASTER RM_IHPSG13_1P_256x64_c2_bm_bist
set LANE_VIEWS [file join $root build $LANE views]
lappend ADDITIONAL_LEFS $kit/sg13g2_sram/lef/$SRAM_MASTER.lef [file join $LANE_VIEWS $LANE.lef]
lappend ADDITIONAL_LIBS $kit/sg13g2_sram/lib/${SRAM_MASTER}_$SRAM_CORNER.lib [file join $LANE_VIEWS ${LANE}_$corner.lib]

# Floorplan
# Four lanes in a row, 20 um above the south edge, with 40 um channels, and a band of 300 um above
# them for the packet engines. Width and height follow the lane's abstract: lanes of 1,500 by
# 1,000 um give the planned die of about 6,200 by 1,350 um.
set TOP_BAND 300.0
set CORE_MARGIN 5.0
set PLACE_SITE CoreSite
set LANE_SOUTH_OFFSET 20.0
set LANE_EDGE 20.0
set LANE_CHANNEL 40.0
set LANE_CHANNEL_MAX 60.0
set LANE_HALO 2.0
set MACRO_PLACE_HALO {40 40}

# Pins
# The fabric port takes the middle of the north edge, s_axis to the west of m_axis, with the clocks,
# reset and test controls just west of it. The flow context SRAM stands east of that span.
set IO_HOR_LAYER Metal3
set IO_VER_LAYER Metal4
set IO_EXCLUDE {right:*}
set FABRIC_SPAN 640.0
set PINS_FABRIC_WEST {s_axis_*}
set PINS_FABRIC_EAST {m_axis_*}
set PINS_BESIDE_FABRIC {clk_core clk_cfg clk_scan rst_n test_mode scan_en scan_in[76] scan_in[77] scan_in[78] scan_in[79] scan_in[80] scan_in[81] scan_in[82] scan_in[83] scan_in[84] scan_in[85] scan_out[76] scan_out[77] scan_out[78] scan_out[79] scan_out[80] scan_out[81] scan_out[82] scan_out[83] scan_out[84] scan_out[85]}
set PINS_WEST {s_axil_* tu_*}

# Routing layers
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER TopMetal1

# Power grid
# TopMetal2 carries power across the die and joins each lane's TopMetal1 supply pins.
set PDN_PIN_LAYERS {TopMetal2}
set PDN_TM1_WIDTH 2.2
set PDN_TM1_PITCH 75.6
set PDN_TM1_OFFSET 13.6
set PDN_TM2_WIDTH 4.0
set PDN_TM2_PITCH 60.0
set PDN_TM2_OFFSET 20.0
set PDN_M5_WIDTH 2.0
set PDN_M5_PITCH 25.0
set PDN_M5_OFFSET 10.0

# Scan chains of the top's own flops; the lanes' chains pass through to their ports
set SCAN_DOMAINS {
  clk_core {76 77 78 79 80 81 82 83 84}
  clk_cfg  {85}
}
set SCAN_MAX_LENGTH 600
set SCAN_SYNC_FIRST_STAGE {*.stage1$*}

# Placement
set PLACE_DENSITY 0.60

# Clock tree plan (clock tree stage)
# clk_core and clk_cfg reach every top flop in about 4.9 ns and never more than 5.1 ns, as in the
# lanes, whose timing models give their inner latency. The delay is a buffer chain between each
# pin and its clock mux, ahead of any branch, sized after the tree is built.
set CTS_TARGET_INSERTION 4.9
set CTS_MAX_INSERTION 5.1
set CTS_ROOT_DELAY_CELL sg13g2_buf_4
set CTS_ROOT_DELAY_CLOCKS {clk_core clk_cfg}
set CTS_REPORT_CLOCKS {clk_core clk_cfg}
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.25
set CTS_ROUTE_RESERVE 0.05
set PORT_BUFFER_CELL sg13g2_buf_4

# Repair after the tree, at the slow and fast corners
set REPAIR_SETUP_MARGIN 0.05
set REPAIR_HOLD_MARGIN 0.1
set ROUTED_HOLD_MARGIN 0.05
set ROUTED_SLEW_MARGIN 10

# Routing
# Tracks on the cells' pin grid below TopMetal1, and capacity cut most on Metal2 and Metal3.
set TRACK_LAYERS {Metal1 Metal5}
set TRACK_X_PITCH 0.48
set TRACK_Y_PITCH 0.42
set ROUTE_LAYER_ADJUSTMENTS {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10
set ROUTE_THREADS 4
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Floorplan check limits
set CHECK_UTILIZATION {15 70}
