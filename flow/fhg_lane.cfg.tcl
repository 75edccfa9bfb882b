# Lane partition settings

set TOP fhg_lane
set FLOORPLAN_KIND partition
set SRAM fhg_sram_2p_512x32
set SRAM_MASTER RM_IHPSG13_2P_512x32_c2_bm_bist
lappend ADDITIONAL_LEFS $kit/sg13g2_sram/lef/$SRAM_MASTER.lef
lappend ADDITIONAL_LIBS $kit/sg13g2_sram/lib/${SRAM_MASTER}_$SRAM_CORNER.lib

# Floorplan
# The core holds the cells as placed and the three SRAMs at 52% utilization, at 3:2. It is never
# narrower than the jitter-buffer row: two SRAMs and a 60 um channel between them. Scan flops, taps,
# port buffers and repair grew the synthesized cell area of 807,439 um2 to 982,082 um2 as placed
# (lane_route_7), a factor of 1.216.
set CORE_UTILIZATION 52
set PLACE_GROWTH 1.216
set CORE_ASPECT_WIDTH 1.5
set CORE_MARGIN 5.0
set PLACE_SITE CoreSite
set MACRO_PLACE_HALO {40 40}
set MACRO_CHANNEL 60.0
set SOUTH_STRIP 60.0
set CENTRAL_BAND 150.0

# Macro rows, found by the clock of each SRAM's write port (A)
# Jitter buffers are written on clk_core and go in the lower row, pins up, ordered west to east by name.
# The receive buffer is written on clk_rx and goes in the upper row, pins down, at the west edge.
set MACRO_ROWS {
  clk_core {row lower orient MX}
  clk_rx   {row upper orient R0}
}

# Pins
set IO_HOR_LAYER Metal3
set IO_VER_LAYER Metal4
set IO_EXCLUDE {left:* right:*}
set PINS_SOUTH_WEST {clk_rx phy_rx_data* phy_rx_k phy_los}
set PINS_SOUTH_EAST {clk_tx phy_tx_data* phy_tx_k}
set PIN_NORTH_MIDDLE clk_core

# Routing layers
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5

# Power grid
# Metal1 rails and TopMetal1 straps for the cells; Metal5 straps cross the SRAMs' Metal4 supply pins.
# The partition's supply pins are the TopMetal1 straps, which the top joins from TopMetal2.
set PDN_PIN_LAYERS {TopMetal1}
set PDN_TM1_WIDTH 2.2
set PDN_TM1_PITCH 75.6
set PDN_TM1_OFFSET 13.6
set PDN_M5_WIDTH 2.0
set PDN_M5_PITCH 25.0
set PDN_M5_OFFSET 10.0

# Scan chains: clock port, chain indexes
set SCAN_DOMAINS {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11}
  clk_rx   {12 13 14 15}
  clk_tx   {16 17 18}
}
set SCAN_MAX_LENGTH 600
# First stages of the bit and reset synchronizers, which must not end a chain
set SCAN_SYNC_FIRST_STAGE {*.stage1$*}
# Reset synchronizer flops, which stay out of the chains
set SCAN_EXCLUDE {*reset*.stage1$* *reset*.stage2$*}

# Placement
# Tie nets kept from repair after placement (the lane's passed its slew limits without it)
set TIE_NETS_DONT_TOUCH 0
set PLACE_DENSITY 0.60

# Clock tree plan (clock tree stage)
# clk_core is built to about 4.9 ns of insertion at every flop, never above 5.1 ns, counted from
# the chip's pin, because the fabric and timing-unit budgets assume the fabric's 5.1 ns tree. The
# top's tree brings clk_core to the lane pin at a fixed arrival D (CTS_BLOCK_PIN_ARRIVAL in
# flow/fhg_top.cfg.tcl), so the lane's own target and limit, counted from its pin, are 4.9 and
# 5.1 ns less D. Change both files together. On the top laid out around the lane at its placed
# size, the tree reached the four lane pins at 0.88 to 0.92 ns before padding in one placement and
# 0.98 to 1.10 ns in the next. Padding can only add delay, so the pins are aimed at 1.12 ns before
# routing, above the latest seen. Routed, the lanes' flops then came out 1.29 ns later than in the
# lane alone (flat_timing_6), so D is 1.29 ns at the slow corner.
# The delay sits at the root ahead of any branch: a chain of sg13g2_buf_4 placed beside the
# clk_core pin, between the pin and the clock mux, sized after the tree is built so that the mean
# flop arrival reaches the target. clk_rx and clk_tx get no added delay (at most 2.7 ns, skew
# within 0.5 ns).
set TOP_PIN_ARRIVAL 1.29
set CTS_TARGET_INSERTION [expr {4.9 - $TOP_PIN_ARRIVAL}]
set CTS_MAX_INSERTION [expr {5.1 - $TOP_PIN_ARRIVAL}]
set CTS_ROOT_DELAY_CELL sg13g2_buf_4
set CTS_ROOT_DELAY_CLOCKS {clk_core}
set CTS_REPORT_CLOCKS {clk_core clk_rx clk_tx}
set CTS_CLUSTER_SIZE 8
set PORT_BUFFER_CELL sg13g2_buf_4
set CTS_MAX_SKEW 0.25
set CTS_ROUTE_RESERVE 0.05

# Repair after the tree, at the slow and fast corners
# Hold into the SRAMs needs 0.1 ns in hand to survive extraction.
set REPAIR_SETUP_MARGIN 0.05
set REPAIR_HOLD_MARGIN 0.1
set ROUTED_SETUP_MARGIN 0.0
set ROUTED_HOLD_MARGIN 0.05
set ROUTED_SHIFT_HOLD_MARGIN 0.05
set ROUTED_SLEW_MARGIN 10

# Routing
# Tracks on the cells' pin grid, and global-route capacity cut most on Metal2 and Metal3, where the
# pins and short nets crowd; less in hand there made detailed routing slow at this size.
set TRACK_LAYERS {Metal1 Metal5}
set TRACK_X_PITCH 0.48
set TRACK_Y_PITCH 0.42
set ROUTE_LAYER_ADJUSTMENTS {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10
set ROUTE_THREADS 4
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Floorplan check limits
set CHECK_UTILIZATION {51 53}
set CHECK_CLOCK_PIN_TOLERANCE 20.0
