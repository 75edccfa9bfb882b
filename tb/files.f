+define+FUNCTIONAL
rtl/common/fhg_clock_gate.sv
rtl/common/fhg_clock_mux.sv
rtl/common/fhg_reset_sync.sv
rtl/common/fhg_sram_1p_256x64.sv
rtl/common/fhg_sram_2p_512x32.sv
rtl/common/fhg_sync.sv
rtl/lane/fhg_lane.sv
rtl/lane/lane_demapper.sv
rtl/lane/lane_depth_ctrl.sv
rtl/lane/lane_dl_ingress.sv
rtl/lane/lane_dl_tick_launch.sv
rtl/lane/lane_dl_writer.sv
rtl/lane/lane_downlink.sv
rtl/lane/lane_gray68_sync.sv
rtl/lane/lane_playout.sv
rtl/lane/lane_regs.sv
rtl/lane/lane_rx_framer.sv
rtl/lane/lane_sequencer.sv
rtl/lane/lane_slot_valid.sv
rtl/lane/lane_tx_watch.sv
rtl/lane/lane_ul_reader.sv
rtl/lane/lane_uplink.sv
rtl/top/fhg_top.sv
rtl/top/top_axis_slice.sv
rtl/top/top_depacketizer.sv
rtl/top/top_fifo.sv
rtl/top/top_flowctx_arb.sv
rtl/top/top_packetizer.sv
rtl/top/top_regfile.sv
rtl/top/top_time_base.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/fhg_cell_models.sv
model/fhg_model_pkg.sv
tb/fhg_bench_if.sv
tb/fhg_bench_pkg.sv
tb/fhg_test_pkg.sv
tb/fhg_clock_source.sv
tb/fhg_phy_source.sv
tb/fhg_phy_monitor.sv
tb/fhg_tb.sv
