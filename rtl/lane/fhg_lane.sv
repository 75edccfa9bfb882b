// Lane partition

module fhg_lane #(
  parameter int NUM_AXC = 8
) (
  // PHY side
  input  logic         clk_rx,
  input  logic         clk_tx,
  input  logic [15:0]  phy_rx_data,
  input  logic         phy_rx_k,
  output logic [15:0]  phy_tx_data,
  output logic         phy_tx_k,
  input  logic         phy_los,

  // core clock, reset and enable
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         lane_en,

  // local time
  input  logic [23:0]  lt_time,
  input  logic [6:0]   lt_slot,
  input  logic         lt_hf_tick,
  input  logic         lt_bf_tick,

  // uplink stream
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [127:0] ul_data,
  output logic [15:0]  ul_keep,
  output logic         ul_last,
  output logic [3:0]   ul_axc,
  output logic [23:0]  ul_time,
  output logic         ul_first,

  // downlink stream
  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [127:0] dl_data,
  input  logic [15:0]  dl_keep,
  input  logic         dl_last,
  input  logic [3:0]   dl_axc,
  input  logic [23:0]  dl_time,

  // status
  output logic         lane_link_up,
  output logic         lane_running,
  output logic         lane_los,

  // register bus
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  // clock roots
  logic clk_core_on;
  logic clk_core_gated;
  logic clk_rx_root;
  logic clk_tx_root;
  logic gate_en;

  fhg_clock_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_core_on)
  );

  fhg_clock_mux u_rx_mux (
    .clk_func  (clk_rx),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_rx_root)
  );

  fhg_clock_mux u_tx_mux (
    .clk_func  (clk_tx),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_tx_root)
  );

  fhg_clock_gate u_core_gate (
    .clk_in  (clk_core_on),
    .enable  (gate_en),
    .scan_en (scan_en),
    .clk_out (clk_core_gated)
  );

  // reset sources
  logic release_n;
  logic datapath_source_n;
  logic link_source_n;
  logic rx_source_n;
  logic tx_source_n;

  assign datapath_source_n = rst_n & release_n;
  assign link_source_n     = rst_n & release_n & ~phy_los;
  assign rx_source_n       = rst_n & release_n & ~phy_los;
  assign tx_source_n       = rst_n & release_n;

  // reset synchronizers
  logic regs_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  fhg_reset_sync u_regs_reset (
    .clk       (clk_core_on),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  fhg_reset_sync u_core_reset (
    .clk       (clk_core_on),
    .rst_in_n  (datapath_source_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fhg_reset_sync u_link_reset (
    .clk       (clk_core_on),
    .rst_in_n  (link_source_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  fhg_reset_sync u_rx_reset (
    .clk       (clk_rx_root),
    .rst_in_n  (rx_source_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  fhg_reset_sync u_tx_reset (
    .clk       (clk_tx_root),
    .rst_in_n  (tx_source_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  // loss of lock into clk_core
  logic los_synced;

  fhg_sync u_los_sync (
    .clk   (clk_core_on),
    .rst_n (regs_rst_n),
    .d     (phy_los),
    .q     (los_synced)
  );

  // edge flops on the always-on branch
  logic        lane_en_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [21:0] reg_wdata_q;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        seq_running;

  always_ff @(posedge clk_core_on or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      lane_en_q    <= 1'b0;
      reg_req_q    <= 1'b0;
      reg_write_q  <= 1'b0;
      reg_ack      <= 1'b0;
      lane_running <= 1'b0;
      lane_los     <= 1'b0;
    end else begin
      lane_en_q    <= lane_en;
      reg_req_q    <= reg_req;
      reg_write_q  <= reg_write;
      reg_ack      <= regs_ack;
      lane_running <= seq_running;
      lane_los     <= los_synced;
    end
  end

  always_ff @(posedge clk_core_on) begin
    reg_addr_q  <= reg_addr;
    reg_wdata_q <= reg_wdata[21:0];
    reg_rdata   <= regs_rdata;
  end

  // edge flops on the gated branch
  logic [23:0]  lt_time_q;
  logic [6:0]   lt_slot_q;
  logic         lt_hf_tick_q;
  logic         lt_bf_tick_q;
  logic         dl_valid_q;
  logic [127:0] dl_data_q;
  logic [15:0]  dl_keep_q;
  logic         dl_last_q;
  logic [3:0]   dl_axc_q;
  logic [23:0]  dl_time_q;
  logic         link_up_core;

  always_ff @(posedge clk_core_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lt_hf_tick_q <= 1'b0;
      lt_bf_tick_q <= 1'b0;
      dl_valid_q   <= 1'b0;
    end else begin
      lt_hf_tick_q <= lt_hf_tick;
      lt_bf_tick_q <= lt_bf_tick;
      dl_valid_q   <= dl_valid;
    end
  end

  always_ff @(posedge clk_core_gated) begin
    lt_time_q <= lt_time;
    lt_slot_q <= lt_slot;
    dl_data_q <= dl_data;
    dl_keep_q <= dl_keep;
    dl_last_q <= dl_last;
    dl_axc_q  <= dl_axc;
    dl_time_q <= dl_time;
  end

  // Keep the link state out of the link reset, so that the register file never reads a flop
  // that loss of lock clears in mid-cycle
  always_ff @(posedge clk_core_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_link_up <= 1'b0;
    end else begin
      lane_link_up <= link_up_core;
    end
  end

  // receive PHY flops
  logic [15:0] phy_rx_data_q;
  logic        phy_rx_k_q;

  always_ff @(posedge clk_rx_root or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      phy_rx_k_q <= 1'b0;
    end else begin
      phy_rx_k_q <= phy_rx_k;
    end
  end

  always_ff @(posedge clk_rx_root) begin
    phy_rx_data_q <= phy_rx_data;
  end

  // sequencer
  logic ul_idle;
  logic dl_idle;
  logic cfg_busy;
  logic seq_active;

  lane_sequencer u_sequencer (
    .clk       (clk_core_on),
    .rst_n     (regs_rst_n),
    .lane_en   (lane_en_q),
    .cfg_busy  (cfg_busy),
    .ul_idle   (ul_idle),
    .dl_idle   (dl_idle),
    .gate_en   (gate_en),
    .release_n (release_n),
    .running   (seq_running),
    .active    (seq_active)
  );

  // register block
  logic [NUM_AXC*6-1:0]  cfg_width;
  logic [NUM_AXC*9-1:0]  cfg_start;
  logic [NUM_AXC*9-1:0]  cfg_rx_base;
  logic [NUM_AXC*15-1:0] cfg_jb_base;
  logic [7:0]            cfg_win_lo;
  logic [7:0]            cfg_win_hi;
  logic [NUM_AXC*7-1:0]  cfg_target;
  logic [NUM_AXC-1:0]    cfg_loop_en;
  logic [NUM_AXC*8-1:0]  offset;
  logic                  trim_valid;
  logic [3:0]            trim_axc;
  logic                  trim_up;
  logic [NUM_AXC*7-1:0]  depth;
  logic                  ev_drop_late;
  logic                  ev_drop_early;
  logic [3:0]            ev_drop_axc;
  logic                  ev_len_err;
  logic                  ev_trim;
  logic                  ev_ul_overrun;

  // Take datapath events and trims only out of reset. The gated flops that drive them keep
  // their power-up state until the gate first opens, and a reset edge may never reach them.
  lane_regs #(
    .NUM_AXC (NUM_AXC)
  ) u_regs (
    .clk           (clk_core_on),
    .rst_n         (regs_rst_n),
    .req           (reg_req_q),
    .write         (reg_write_q),
    .addr          (reg_addr_q),
    .wdata         (reg_wdata_q),
    .ack           (regs_ack),
    .rdata         (regs_rdata),
    .map_lock      (lane_en_q || seq_active),
    .cfg_busy      (cfg_busy),
    .cfg_width     (cfg_width),
    .cfg_start     (cfg_start),
    .cfg_rx_base   (cfg_rx_base),
    .cfg_jb_base   (cfg_jb_base),
    .cfg_win_lo    (cfg_win_lo),
    .cfg_win_hi    (cfg_win_hi),
    .cfg_target    (cfg_target),
    .cfg_loop_en   (cfg_loop_en),
    .offset        (offset),
    .trim_valid    (trim_valid && core_rst_n),
    .trim_axc      (trim_axc),
    .trim_up       (trim_up),
    .depth         (depth),
    .ev_drop_late  (ev_drop_late && core_rst_n),
    .ev_drop_early (ev_drop_early && core_rst_n),
    .ev_drop_axc   (ev_drop_axc),
    .ev_len_err    (ev_len_err && core_rst_n),
    .ev_trim       (ev_trim && core_rst_n),
    .ev_ul_overrun (ev_ul_overrun && core_rst_n)
  );

  // uplink
  lane_uplink #(
    .NUM_AXC (NUM_AXC)
  ) u_uplink (
    .clk_rx        (clk_rx_root),
    .rx_rst_n      (rx_rst_n),
    .clk_core      (clk_core_gated),
    .link_rst_n    (link_rst_n),
    .core_rst_n    (core_rst_n),
    .phy_rx_data   (phy_rx_data_q),
    .phy_rx_k      (phy_rx_k_q),
    .cfg_width     (cfg_width),
    .cfg_start     (cfg_start),
    .cfg_rx_base   (cfg_rx_base),
    .lt_time       (lt_time_q),
    .ul_valid      (ul_valid),
    .ul_ready      (ul_ready),
    .ul_data       (ul_data),
    .ul_keep       (ul_keep),
    .ul_last       (ul_last),
    .ul_first      (ul_first),
    .ul_axc        (ul_axc),
    .ul_time       (ul_time),
    .ul_idle       (ul_idle),
    .link_up_core  (link_up_core),
    .ev_ul_overrun (ev_ul_overrun)
  );

  // downlink, dl_ready and the PHY transmit outputs come straight from its flops
  lane_downlink #(
    .NUM_AXC (NUM_AXC)
  ) u_downlink (
    .clk_core      (clk_core_gated),
    .core_rst_n    (core_rst_n),
    .clk_tx        (clk_tx_root),
    .tx_rst_n      (tx_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .lt_time       (lt_time_q),
    .lt_slot       (lt_slot_q),
    .lt_hf_tick    (lt_hf_tick_q),
    .lt_bf_tick    (lt_bf_tick_q),
    .dl_valid      (dl_valid_q),
    .dl_data       (dl_data_q),
    .dl_keep       (dl_keep_q),
    .dl_last       (dl_last_q),
    .dl_axc        (dl_axc_q),
    .dl_time       (dl_time_q),
    .dl_ready      (dl_ready),
    .dl_idle       (dl_idle),
    .cfg_width     (cfg_width),
    .cfg_start     (cfg_start),
    .cfg_jb_base   (cfg_jb_base),
    .cfg_win_lo    (cfg_win_lo),
    .cfg_win_hi    (cfg_win_hi),
    .cfg_target    (cfg_target),
    .cfg_loop_en   (cfg_loop_en),
    .offset        (offset),
    .trim_valid    (trim_valid),
    .trim_axc      (trim_axc),
    .trim_up       (trim_up),
    .depth         (depth),
    .ev_drop_late  (ev_drop_late),
    .ev_drop_early (ev_drop_early),
    .ev_drop_axc   (ev_drop_axc),
    .ev_len_err    (ev_len_err),
    .ev_trim       (ev_trim),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_k      (phy_tx_k)
  );

  // scan chains are stitched after placement
  assign scan_out = 19'd0;

endmodule
