# Top level settings

set TOP fhg_top
set FLOORPLAN_KIND top
set LANE fhg_lane
set SRAM_MASTER RM_IHPSG13_1P_256x64_c2_bm_bist
set LANE_VIEWS [file join $root build $LANE views]
set LANE_MODEL [expr {$mode eq "func" ? $LANE : "${LANE}_$mode"}]
lappend ADDITIONAL_LEFS $kit/sg13g2_sram/lef/$SRAM_MASTER.lef [file join $LANE_VIEWS $LANE.lef]
lappend ADDITIONAL_LIBS $kit/sg13g2_sram/lib/${SRAM_MASTER}_$SRAM_CORNER.lib [file join $LANE_VIEWS ${LANE_MODEL}_$corner.lib]

# Floorplan
# Four lanes in a row, 20 um above the south edge, with 40 um channels, and a band above them for
# the packet engines. Width and height follow the lane's abstract. The band is 400 um, not 300:
# every wire between the lanes and the engines runs along it, and with the flow context SRAM
# taking 120 um of its height east of the fabric span, 300 um left global routing short of tracks.
set TOP_BAND 400.0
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
set PINS_BESIDE_FABRIC [concat {clk_core clk_cfg clk_scan rst_n test_mode scan_en} \
  [lmap index {76 77 78 79 80 81 82 83 84 85 86 87 88 89 90 91} {string cat scan_in\[$index\]}] \
  [lmap index {76 77 78 79 80 81 82 83 84 85 86 87 88 89 90 91} {string cat scan_out\[$index\]}]]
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
  clk_core {76 77 78 79 80 81 82 83 84 85 86 87 88 89 90}
  clk_cfg  {91}
}
set SCAN_MAX_LENGTH 600
set SCAN_SYNC_FIRST_STAGE {*.stage1$*}
# Reset synchronizer flops, which stay out of the chains
set SCAN_EXCLUDE {*reset*.stage1$* *reset*.stage2$*}

# Placement
# Tie nets kept from repair after placement (the lane's passed its slew limits without it)
set TIE_NETS_DONT_TOUCH 1
set PLACE_DENSITY 0.60

# Clock tree plan (clock tree stage)
# clk_core and clk_cfg reach every top flop in about 4.9 ns and never more than 5.1 ns, as in the
# lanes. The tree brings clk_core to the four lane pins first, balanced at a fixed arrival, and the
# lane's own targets are 4.9 and 5.1 ns less that arrival (flow/fhg_lane.cfg.tcl). The top's own
# flops get their delay on their own branch: a buffer chain from the split to the top's clock
# mux, sized after the tree is built. clk_cfg reaches no lane, so its chain starts at its mux.
# The tree's own way to the lane pins took 0.88 to 1.10 ns at the slow corner on placement
# wires over two placements, and earlier pins are padded up to a common arrival above that, with a
# smaller buffer as the last step where a whole one overshoots. Extracted wires, with the
# technology's via resistance, put the lane pins 0.07 to 0.17 ns later than the placement
# estimates that size the padding (flat_timing_5, flat_timing_6), so the padding aims lower by
# the larger allowance. The top's own flops are trimmed into the port register window on the
# routed database (clock trim stage).
set CTS_BLOCK_PIN_ARRIVAL 1.29
set CTS_BLOCK_PIN_GROWTH 0.17
set CTS_BLOCK_PIN_TOLERANCE 0.06
set CTS_BLOCK_PIN_TRIM_CELLS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set CTS_TARGET_INSERTION 4.9
set CTS_MAX_INSERTION 5.1
set CTS_ROUTE_GROWTH {clk_core 0.33 clk_cfg 0.12}
set CTS_ROOT_DELAY_CELL sg13g2_buf_4
# In shift mode the top's own registers are brought to the lanes' mean clk_scan arrival, the
# latest lane pin plus the latency that the lane's views give (shift hold stage)
source [file join $LANE_VIEWS ${LANE}_shift_latency.tcl]
set CTS_SCAN_BLOCK_LATENCY $FHG_LANE_SCAN_LATENCY
source [file join $LANE_VIEWS ${LANE}_shift_latency_fast.tcl]
set CTS_SCAN_BLOCK_LATENCY_FAST $FHG_LANE_SCAN_LATENCY_FAST
# The shift repair stage sizes the scan clock's chains at both corners from these cells
set SCAN_TRIM_CELLS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
set SCAN_TRIM_HEAD_CELLS {sg13g2_buf_4 sg13g2_buf_8}
set SCAN_TRIM_ROUNDS 40
set CTS_ROOT_DELAY_CLOCKS {clk_core clk_cfg}

# Clock trim on the routed top (clock trim stage)
# The fabric and timing-unit port registers must sit within 4.8 to 5.1 ns, a window of 0.3 ns,
# against a chain that moves in steps of 0.123 ns and a routed trunk that moved by up to 0.15 ns
# between layouts. On the routed database, with extracted arrivals, cells of the chain are swapped
# for slower or faster ones until the registers' centre meets the window's.
set CLOCK_TRIM_CLOCK clk_core
set CLOCK_TRIM_INPUTS {s_axis_* m_axis_* tu_*}
set CLOCK_TRIM_OUTPUTS {s_axis_* m_axis_*}
set CLOCK_TRIM_WINDOW {4.8 5.1}
set CLOCK_TRIM_CELLS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
set CLOCK_TRIM_STAGE 0.12
set CLOCK_TRIM_ROUNDS 8
# Registers sampled at each tap of the trunk for the leaf trim
set CLOCK_TRIM_TAP_SAMPLE 60
set CLOCK_TRIM_TOLERANCE 0.01
# The router's pass after the trim moved the port registers 0.015 to 0.035 ns later in three runs
set CLOCK_TRIM_ROUTE_GROWTH 0.025
# clk_cfg has no window of its own, and its flops are centred on the 4.9 ns aim
set CLOCK_TRIM_OTHERS {clk_cfg}
set CLOCK_TRIM_AIM 4.9
set CTS_REPORT_CLOCKS {clk_core clk_cfg}
# clk_core's own trunk behind its mux (clock tree stage): the top's flops lie in the band above the
# lanes, 5.4 mm wide and 0.45 mm high, with a few flops beside the lanes' south edge. A root
# buffer at the mux drives a one-dimensional H-tree of three levels to eight taps at equal
# distance, on Metal4 and Metal5 with wires of twice the width and spacing; the tree builder
# builds a tree below each tap, and delay chains ahead of the taps even out their arrivals.
set CTS_TRUNK_CLOCKS {clk_core}
set CTS_TRUNK_LEVELS 3
set CTS_TRUNK_BAND_REACH 400.0
set CTS_TRUNK_CELL sg13g2_buf_16
set CTS_TRUNK_PAD_CELL sg13g2_buf_2
set CTS_TRUNK_STEP 0.08
set CTS_TRUNK_SAMPLE 40
set CTS_TRUNK_MAX_SKEW 0.1
set CTS_TRUNK_NDR clk_trunk
set CTS_TRUNK_NDR_WIDTH *2
set CTS_TRUNK_NDR_SPACING *2
set CTS_TRUNK_LAYERS Metal4-Metal5
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.25
set CTS_ROUTE_RESERVE 0.2
set PORT_BUFFER_CELL sg13g2_buf_4

# Repair after the tree, at the slow and fast corners
# Shift-mode hold into the lanes is repaired in a stage of its own, on the lanes' shift models,
# which global routing then starts from.
set ROUTE_GLOBAL_FROM shift_hold
set REPAIR_SETUP_MARGIN 0.05
set REPAIR_HOLD_MARGIN 0.1
# The packetizer intake, where the four lanes' uplink slices meet across the die, binds setup, and
# sign-off's extraction reads it within some 0.05 ns of the flow's, so it is repaired with a margin
set ROUTED_SETUP_MARGIN 0.1
# The fabric and timing-unit inputs are timed from the mean clock arrival, which flat timing takes
# over the lanes' registers too, up to 0.35 ns (fast corner) earlier than the top's own, so hold on the
# routed top keeps 0.16 ns in hand (flat_timing_4)
set ROUTED_HOLD_MARGIN 0.16
# Shift hold needs less in hand: its buffers on the fabric inputs cost functional setup
set ROUTED_SHIFT_HOLD_MARGIN 0.05
set ROUTED_SLEW_MARGIN 10

# Shift-mode outputs, held against the lanes' registers
# The shift constraints take the register nearest the mean clk_scan arrival of the registers that a
# session sees, which at this level are the top's own, 0.11 ns (fast corner) ahead of the lanes'
# registers that flat timing takes. The shift hold stage pads the outputs against the lanes'
# registers at the fast corner, and the port hold stage pads what routing leaves short at either
# corner, so long as the same path keeps PORT_HOLD_SETUP_GUARD of functional setup at the slow one.
set SHIFT_OUTPUT_PORTS {s_axis_* m_axis_* s_axil_* phy*_tx_* scan_out*}
set SHIFT_LATE_DERATE 1.05
set FUNC_EARLY_DERATE 0.95
# At placement the outputs keep less hold than the repair's margin elsewhere and more functional
# setup than the guard, since their pads and wires lengthen at the slow corner once routed (0.44 ns
# more than estimated on m_axis_tdata[92] with a margin of 0.1 ns and a guard of 0.1 ns)
set PORT_HOLD_PLACED_MARGIN 0.05
set PORT_HOLD_PLACED_GUARD 0.9
set PORT_HOLD_MARGIN 0.03
set PORT_HOLD_ROUTED_FLOOR 0.01
set PORT_HOLD_SETUP_GUARD 0.1
set PORT_HOLD_SLOW_FACTOR 3.0
set PORT_HOLD_CELLS {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# An output that routing leaves short of the guard in functional setup, as flat timing reads it,
# gets stronger cells along its path: scan_out[79], the last flop of a top chain, reached it through
# 0.19 pF wires on a scan flop and two buffers of the smallest kinds (runs/release_1.4.rst)
# A fabric input below PORT_INPUT_SETUP_GUARD is treated the same way: the port buffers and hold
# cells that the clock trim stage adds after its setup repair left s_axis_tdata[109] 0.009 ns short,
# through an inverter of the smallest kind on 0.13 pF. Hold cells are never sized.
set PORT_SETUP_SIZES {
  sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4
  sg13g2_inv_2 sg13g2_inv_4
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set PORT_SETUP_INPUTS {s_axis_* m_axis_tready tu_*}
set PORT_INPUT_SETUP_GUARD 0.05

# Routing
# Tracks on the cells' pin grid below TopMetal1. Little capacity is held back: the lanes' abstracts
# block Metal1 to TopMetal1 over them, so every wire between the lanes and the packet engines runs
# along the band, and at the middle of the die about 1,450 nets cross it on Metal3 and Metal5,
# against some 1,100 tracks with the lanes' cuts.
set TRACK_LAYERS {Metal1 Metal5}
set TRACK_X_PITCH 0.48
set TRACK_Y_PITCH 0.42
set ROUTE_LAYER_ADJUSTMENTS {
  Metal2 0.3
  Metal3 0.1
  Metal4 0.1
  Metal5 0.05
  TopMetal1 0.05
}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10
set ROUTE_THREADS 4
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Floorplan check limits
set CHECK_UTILIZATION {15 70}
