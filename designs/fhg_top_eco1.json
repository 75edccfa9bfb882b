{
 "top": "fhg_top",
 "files": [
  "build/eco1/src/rtl/common/fhg_clock_gate.sv",
  "build/eco1/src/rtl/common/fhg_clock_mux.sv",
  "build/eco1/src/rtl/common/fhg_reset_sync.sv",
  "build/eco1/src/rtl/common/fhg_sram_1p_256x64.sv",
  "build/eco1/src/rtl/common/fhg_sram_2p_512x32.sv",
  "build/eco1/src/rtl/common/fhg_sync.sv",
  "build/eco1/src/rtl/lane/fhg_lane.sv",
  "build/eco1/src/rtl/lane/lane_demapper.sv",
  "build/eco1/src/rtl/lane/lane_depth_ctrl.sv",
  "build/eco1/src/rtl/lane/lane_dl_ingress.sv",
  "build/eco1/src/rtl/lane/lane_dl_tick_launch.sv",
  "build/eco1/src/rtl/lane/lane_dl_writer.sv",
  "build/eco1/src/rtl/lane/lane_downlink.sv",
  "build/eco1/src/rtl/lane/lane_gray68_sync.sv",
  "build/eco1/src/rtl/lane/lane_playout.sv",
  "build/eco1/src/rtl/lane/lane_regs.sv",
  "build/eco1/src/rtl/lane/lane_rx_framer.sv",
  "build/eco1/src/rtl/lane/lane_sequencer.sv",
  "build/eco1/src/rtl/lane/lane_slot_valid.sv",
  "build/eco1/src/rtl/lane/lane_ul_reader.sv",
  "build/eco1/src/rtl/lane/lane_uplink.sv",
  "build/eco1/src/rtl/top/fhg_top.sv",
  "build/eco1/src/rtl/top/top_axis_slice.sv",
  "build/eco1/src/rtl/top/top_depacketizer.sv",
  "build/eco1/src/rtl/top/top_fifo.sv",
  "build/eco1/src/rtl/top/top_flowctx_arb.sv",
  "build/eco1/src/rtl/top/top_packetizer.sv",
  "build/eco1/src/rtl/top/top_regfile.sv",
  "build/eco1/src/rtl/top/top_time_base.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_cfg",
   "period_ns": 16.276,
   "target_ns": 16.276
  },
  {
   "port": "clk_rx0",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_rx1",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_rx2",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_rx3",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_tx0",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_tx1",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_tx2",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_tx3",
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
   "port": "phy0_los",
   "active": "high",
   "sync": false
  },
  {
   "port": "phy1_los",
   "active": "high",
   "sync": false
  },
  {
   "port": "phy2_los",
   "active": "high",
   "sync": false
  },
  {
   "port": "phy3_los",
   "active": "high",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhg_tb",
  "files": [
   "build/eco1/src/model/fhg_model_pkg.sv",
   "build/eco1/src/tb/fhg_bench_if.sv",
   "build/eco1/src/tb/fhg_bench_pkg.sv",
   "build/eco1/src/tb/fhg_test_pkg.sv",
   "build/eco1/src/tb/fhg_clock_source.sv",
   "build/eco1/src/tb/fhg_phy_source.sv",
   "build/eco1/src/tb/fhg_phy_monitor.sv",
   "build/eco1/src/tb/fhg_tb.sv"
  ],
  "inc": [
   "build/eco1/src/tb",
   "build/eco1/src/model"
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
    "+test=reenable",
    "+test=gaps,trim",
    "+test=giveup"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco1/src/model/fhg_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "fhg_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fhg_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_iq_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}