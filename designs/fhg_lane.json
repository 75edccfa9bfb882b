{
 "top": "fhg_lane",
 "files": [
  "rtl/common/fhg_clock_gate.sv",
  "rtl/common/fhg_clock_mux.sv",
  "rtl/common/fhg_reset_sync.sv",
  "rtl/common/fhg_sram_1p_256x64.sv",
  "rtl/common/fhg_sram_2p_512x32.sv",
  "rtl/common/fhg_sync.sv",
  "rtl/lane/fhg_lane.sv",
  "rtl/lane/lane_demapper.sv",
  "rtl/lane/lane_depth_ctrl.sv",
  "rtl/lane/lane_dl_ingress.sv",
  "rtl/lane/lane_dl_tick_launch.sv",
  "rtl/lane/lane_dl_writer.sv",
  "rtl/lane/lane_downlink.sv",
  "rtl/lane/lane_gray68_sync.sv",
  "rtl/lane/lane_playout.sv",
  "rtl/lane/lane_regs.sv",
  "rtl/lane/lane_rx_framer.sv",
  "rtl/lane/lane_sequencer.sv",
  "rtl/lane/lane_slot_valid.sv",
  "rtl/lane/lane_tx_watch.sv",
  "rtl/lane/lane_ul_reader.sv",
  "rtl/lane/lane_uplink.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_rx",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_tx",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_scan",
   "period_ns": 32.552,
   "target_ns": 32.552
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "phy_los",
   "active": "high",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhg_tb",
  "instance": "dut.u_lane0",
  "files": [
   "rtl/top/fhg_top.sv",
   "rtl/top/top_axis_slice.sv",
   "rtl/top/top_depacketizer.sv",
   "rtl/top/top_fifo.sv",
   "rtl/top/top_flowctx_arb.sv",
   "rtl/top/top_packetizer.sv",
   "rtl/top/top_regfile.sv",
   "rtl/top/top_time_base.sv",
   "model/fhg_model_pkg.sv",
   "tb/fhg_bench_if.sv",
   "tb/fhg_bench_pkg.sv",
   "tb/fhg_test_pkg.sv",
   "tb/fhg_clock_source.sv",
   "tb/fhg_phy_source.sv",
   "tb/fhg_phy_monitor.sv",
   "tb/fhg_tb.sv"
  ],
  "inc": [
   "tb",
   "model"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=restart:0,restart:1,restart:2,restart:3",
   "+test=resets",
   "+test=disable",
   "+test=window",
   "+test=burst",
   "+test=depth",
   "+test=regs",
   "+test=los",
   "+test=reenable,gaps,trim,giveup",
   "+test=realign,txstop,ltstep,trimstop:1",
   "+test=drain,frames,txtick"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fhg_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fhg_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
