// Chinook-FHG top level

module fhg_top (
  // clocks, reset and test
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         clk_tx0,
  input  logic         clk_tx1,
  input  logic         clk_tx2,
  input  logic         clk_tx3,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [91:0]  scan_in,
  output logic [91:0]  scan_out,

  // fabric downlink
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // fabric uplink
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // registers
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // timing unit
  input  logic         tu_frame_pulse,
  input  logic [63:0]  tu_tod,

  // PHY lanes
  input  logic [15:0]  phy0_rx_data,
  input  logic         phy0_rx_k,
  output logic [15:0]  phy0_tx_data,
  output logic         phy0_tx_k,
  input  logic         phy0_los,
  input  logic [15:0]  phy1_rx_data,
  input  logic         phy1_rx_k,
  output logic [15:0]  phy1_tx_data,
  output logic         phy1_tx_k,
  input  logic         phy1_los,
  input  logic [15:0]  phy2_rx_data,
  input  logic         phy2_rx_k,
  output logic [15:0]  phy2_tx_data,
  output logic         phy2_tx_k,
  input  logic         phy2_los,
  input  logic [15:0]  phy3_rx_data,
  input  logic         phy3_rx_k,
  output logic [15:0]  phy3_tx_data,
  output logic         phy3_tx_k,
  input  logic         phy3_los
);

  // select the root clocks and synchronize resets

  logic core_clock;
  logic cfg_clock;
  // Assertions also read these resets in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic cfg_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  fhg_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  fhg_clock_mux u_cfg_clock_mux (
    .clk_func  (clk_cfg),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  fhg_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fhg_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // lane buses

  logic [3:0]   lane_en;
  logic [23:0]  lt_time;
  logic [6:0]   lt_slot;
  logic         lt_hf_tick;
  logic         lt_bf_tick;
  logic [3:0]   ul_valid;
  logic [3:0]   ul_ready;
  logic [511:0] ul_data;
  logic [63:0]  ul_keep;
  logic [3:0]   ul_last;
  logic [3:0]   ul_first;
  logic [15:0]  ul_axc;
  logic [95:0]  ul_time;

  logic [3:0]   near_ul_valid;
  logic [3:0]   near_ul_ready;
  logic [695:0] near_ul_bundle;

  logic [3:0]   lane_ul_valid;
  logic [3:0]   lane_ul_ready;
  logic [511:0] lane_ul_data;
  logic [63:0]  lane_ul_keep;
  logic [3:0]   lane_ul_last;
  logic [3:0]   lane_ul_first;
  logic [15:0]  lane_ul_axc;
  logic [95:0]  lane_ul_time;
  logic [3:0]   dl_valid;
  logic [3:0]   dl_ready;
  logic [127:0] dl_data;
  logic [15:0]  dl_keep;
  logic         dl_last;
  logic [3:0]   dl_axc;
  logic [23:0]  dl_time;
  logic [3:0]   lane_dl_valid;
  logic [511:0] lane_dl_data;
  logic [63:0]  lane_dl_keep;
  logic [3:0]   lane_dl_last;
  logic [15:0]  lane_dl_axc;
  logic [95:0]  lane_dl_time;
  logic [3:0]   lane_link_up;
  logic [3:0]   lane_running;
  logic [3:0]   lane_los;
  logic [3:0]   reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_ack;
  logic [127:0] reg_rdata;
  logic [3:0]   lane_reg_req;
  logic [3:0]   lane_reg_write;
  logic [47:0]  lane_reg_addr;
  logic [127:0] lane_reg_wdata;
  logic [3:0]   lane_reg_ack;
  logic [127:0] lane_reg_rdata;
  logic [75:0]  lane_scan_out;

  // place the four lanes

  fhg_lane u_lane0 (
    .clk_rx         (clk_rx0),
    .clk_tx         (clk_tx0),
    .phy_rx_data    (phy0_rx_data),
    .phy_rx_k       (phy0_rx_k),
    .phy_tx_data    (phy0_tx_data),
    .phy_tx_k       (phy0_tx_k),
    .phy_los        (phy0_los),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .lane_en        (lane_en[0]),
    .lt_time        (lt_time),
    .lt_slot        (lt_slot),
    .lt_hf_tick     (lt_hf_tick),
    .lt_bf_tick     (lt_bf_tick),
    .ul_valid       (lane_ul_valid[0]),
    .ul_ready       (lane_ul_ready[0]),
    .ul_data        (lane_ul_data[127:0]),
    .ul_keep        (lane_ul_keep[15:0]),
    .ul_last        (lane_ul_last[0]),
    .ul_axc         (lane_ul_axc[3:0]),
    .ul_time        (lane_ul_time[23:0]),
    .ul_first       (lane_ul_first[0]),
    .dl_valid       (lane_dl_valid[0]),
    .dl_ready       (dl_ready[0]),
    .dl_data        (lane_dl_data[127:0]),
    .dl_keep        (lane_dl_keep[15:0]),
    .dl_last        (lane_dl_last[0]),
    .dl_axc         (lane_dl_axc[3:0]),
    .dl_time        (lane_dl_time[23:0]),
    .lane_link_up   (lane_link_up[0]),
    .lane_running   (lane_running[0]),
    .lane_los       (lane_los[0]),
    .reg_req        (lane_reg_req[0]),
    .reg_write      (lane_reg_write[0]),
    .reg_addr       (lane_reg_addr[11:0]),
    .reg_wdata      (lane_reg_wdata[31:0]),
    .reg_ack        (lane_reg_ack[0]),
    .reg_rdata      (lane_reg_rdata[31:0]),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[18:0]),
    .scan_out       (lane_scan_out[18:0])
  );

  fhg_lane u_lane1 (
    .clk_rx         (clk_rx1),
    .clk_tx         (clk_tx1),
    .phy_rx_data    (phy1_rx_data),
    .phy_rx_k       (phy1_rx_k),
    .phy_tx_data    (phy1_tx_data),
    .phy_tx_k       (phy1_tx_k),
    .phy_los        (phy1_los),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .lane_en        (lane_en[1]),
    .lt_time        (lt_time),
    .lt_slot        (lt_slot),
    .lt_hf_tick     (lt_hf_tick),
    .lt_bf_tick     (lt_bf_tick),
    .ul_valid       (lane_ul_valid[1]),
    .ul_ready       (lane_ul_ready[1]),
    .ul_data        (lane_ul_data[255:128]),
    .ul_keep        (lane_ul_keep[31:16]),
    .ul_last        (lane_ul_last[1]),
    .ul_axc         (lane_ul_axc[7:4]),
    .ul_time        (lane_ul_time[47:24]),
    .ul_first       (lane_ul_first[1]),
    .dl_valid       (lane_dl_valid[1]),
    .dl_ready       (dl_ready[1]),
    .dl_data        (lane_dl_data[255:128]),
    .dl_keep        (lane_dl_keep[31:16]),
    .dl_last        (lane_dl_last[1]),
    .dl_axc         (lane_dl_axc[7:4]),
    .dl_time        (lane_dl_time[47:24]),
    .lane_link_up   (lane_link_up[1]),
    .lane_running   (lane_running[1]),
    .lane_los       (lane_los[1]),
    .reg_req        (lane_reg_req[1]),
    .reg_write      (lane_reg_write[1]),
    .reg_addr       (lane_reg_addr[23:12]),
    .reg_wdata      (lane_reg_wdata[63:32]),
    .reg_ack        (lane_reg_ack[1]),
    .reg_rdata      (lane_reg_rdata[63:32]),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[37:19]),
    .scan_out       (lane_scan_out[37:19])
  );

  fhg_lane u_lane2 (
    .clk_rx         (clk_rx2),
    .clk_tx         (clk_tx2),
    .phy_rx_data    (phy2_rx_data),
    .phy_rx_k       (phy2_rx_k),
    .phy_tx_data    (phy2_tx_data),
    .phy_tx_k       (phy2_tx_k),
    .phy_los        (phy2_los),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .lane_en        (lane_en[2]),
    .lt_time        (lt_time),
    .lt_slot        (lt_slot),
    .lt_hf_tick     (lt_hf_tick),
    .lt_bf_tick     (lt_bf_tick),
    .ul_valid       (lane_ul_valid[2]),
    .ul_ready       (lane_ul_ready[2]),
    .ul_data        (lane_ul_data[383:256]),
    .ul_keep        (lane_ul_keep[47:32]),
    .ul_last        (lane_ul_last[2]),
    .ul_axc         (lane_ul_axc[11:8]),
    .ul_time        (lane_ul_time[71:48]),
    .ul_first       (lane_ul_first[2]),
    .dl_valid       (lane_dl_valid[2]),
    .dl_ready       (dl_ready[2]),
    .dl_data        (lane_dl_data[383:256]),
    .dl_keep        (lane_dl_keep[47:32]),
    .dl_last        (lane_dl_last[2]),
    .dl_axc         (lane_dl_axc[11:8]),
    .dl_time        (lane_dl_time[71:48]),
    .lane_link_up   (lane_link_up[2]),
    .lane_running   (lane_running[2]),
    .lane_los       (lane_los[2]),
    .reg_req        (lane_reg_req[2]),
    .reg_write      (lane_reg_write[2]),
    .reg_addr       (lane_reg_addr[35:24]),
    .reg_wdata      (lane_reg_wdata[95:64]),
    .reg_ack        (lane_reg_ack[2]),
    .reg_rdata      (lane_reg_rdata[95:64]),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[56:38]),
    .scan_out       (lane_scan_out[56:38])
  );

  fhg_lane u_lane3 (
    .clk_rx         (clk_rx3),
    .clk_tx         (clk_tx3),
    .phy_rx_data    (phy3_rx_data),
    .phy_rx_k       (phy3_rx_k),
    .phy_tx_data    (phy3_tx_data),
    .phy_tx_k       (phy3_tx_k),
    .phy_los        (phy3_los),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .lane_en        (lane_en[3]),
    .lt_time        (lt_time),
    .lt_slot        (lt_slot),
    .lt_hf_tick     (lt_hf_tick),
    .lt_bf_tick     (lt_bf_tick),
    .ul_valid       (lane_ul_valid[3]),
    .ul_ready       (lane_ul_ready[3]),
    .ul_data        (lane_ul_data[511:384]),
    .ul_keep        (lane_ul_keep[63:48]),
    .ul_last        (lane_ul_last[3]),
    .ul_axc         (lane_ul_axc[15:12]),
    .ul_time        (lane_ul_time[95:72]),
    .ul_first       (lane_ul_first[3]),
    .dl_valid       (lane_dl_valid[3]),
    .dl_ready       (dl_ready[3]),
    .dl_data        (lane_dl_data[511:384]),
    .dl_keep        (lane_dl_keep[63:48]),
    .dl_last        (lane_dl_last[3]),
    .dl_axc         (lane_dl_axc[15:12]),
    .dl_time        (lane_dl_time[95:72]),
    .lane_link_up   (lane_link_up[3]),
    .lane_running   (lane_running[3]),
    .lane_los       (lane_los[3]),
    .reg_req        (lane_reg_req[3]),
    .reg_write      (lane_reg_write[3]),
    .reg_addr       (lane_reg_addr[47:36]),
    .reg_wdata      (lane_reg_wdata[127:96]),
    .reg_ack        (lane_reg_ack[3]),
    .reg_rdata      (lane_reg_rdata[127:96]),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[75:57]),
    .scan_out       (lane_scan_out[75:57])
  );

  // Tie the top's own scan outputs low, because the flow stitches chains 76 to 91
  // after placement and rewires them then
  assign scan_out = {16'd0, lane_scan_out};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign top_scan_in = scan_in[91:76];

  // decode registers and count events

  logic [47:0] src_mac;
  logic [7:0]  roe_subtype;
  logic        vlan_en;
  logic [15:0] vlan_tci;
  logic [23:0] pulse_offset;
  logic [23:0] local_time;
  logic [63:0] tod;
  logic        ev_ul_packet;
  logic        ev_dl_packet;
  logic        ev_dl_discard;
  logic        ev_ul_discard;
  logic        reg_ctx_req;
  logic        reg_ctx_write;
  logic [7:0]  reg_ctx_addr;
  logic [63:0] reg_ctx_wdata;
  logic        reg_ctx_gnt;
  logic        reg_ctx_rvalid;
  logic        reg_ctx_waiting;
  logic [63:0] ctx_rdata;

  top_regfile u_regfile (
    .clk_cfg        (cfg_clock),
    .cfg_rst_n      (cfg_rst_n),
    .clk_core       (core_clock),
    .core_rst_n     (core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .lane_en        (lane_en),
    .src_mac        (src_mac),
    .roe_subtype    (roe_subtype),
    .vlan_en        (vlan_en),
    .vlan_tci       (vlan_tci),
    .pulse_offset   (pulse_offset),
    .lane_link_up   (lane_link_up),
    .lane_los       (lane_los),
    .lane_running   (lane_running),
    .local_time     (local_time),
    .tod            (tod),
    .ev_ul_packet   (ev_ul_packet),
    .ev_dl_packet   (ev_dl_packet),
    .ev_dl_discard  (ev_dl_discard),
    .ev_ul_discard  (ev_ul_discard),
    .ctx_req        (reg_ctx_req),
    .ctx_write      (reg_ctx_write),
    .ctx_addr       (reg_ctx_addr),
    .ctx_wdata      (reg_ctx_wdata),
    .ctx_gnt        (reg_ctx_gnt),
    .ctx_rvalid     (reg_ctx_rvalid),
    .ctx_rdata      (ctx_rdata),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // keep local time and time of day

  top_time_base u_time_base (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .tu_frame_pulse (tu_frame_pulse),
    .tu_tod         (tu_tod),
    .pulse_offset   (pulse_offset),
    .local_time     (local_time),
    .tod            (tod),
    .lt_time        (lt_time),
    .lt_slot        (lt_slot),
    .lt_hf_tick     (lt_hf_tick),
    .lt_bf_tick     (lt_bf_tick)
  );

  // share the flow context port

  logic        lookup_req;
  logic [7:0]  lookup_addr;
  logic        lookup_rvalid;
  logic        packet_ctx_req;
  logic        packet_ctx_write;
  logic [7:0]  packet_ctx_addr;
  logic [63:0] packet_ctx_wdata;
  logic        packet_ctx_busy;
  logic        packet_ctx_gnt;
  logic        packet_ctx_rvalid;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_bm;
  logic [63:0] mem_dout;

  top_flowctx_arb u_flowctx_arb (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .lookup_req     (lookup_req),
    .lookup_addr    (lookup_addr),
    .lookup_rvalid  (lookup_rvalid),
    .packet_req     (packet_ctx_req),
    .packet_write   (packet_ctx_write),
    .packet_addr    (packet_ctx_addr),
    .packet_wdata   (packet_ctx_wdata),
    .packet_busy    (packet_ctx_busy),
    .packet_gnt     (packet_ctx_gnt),
    .packet_rvalid  (packet_ctx_rvalid),
    .reg_req        (reg_ctx_req),
    .reg_write      (reg_ctx_write),
    .reg_addr       (reg_ctx_addr),
    .reg_wdata      (reg_ctx_wdata),
    .reg_gnt        (reg_ctx_gnt),
    .reg_rvalid     (reg_ctx_rvalid),
    .reg_waiting    (reg_ctx_waiting),
    .rdata          (ctx_rdata),
    .mem_men        (mem_men),
    .mem_wen        (mem_wen),
    .mem_ren        (mem_ren),
    .mem_addr       (mem_addr),
    .mem_din        (mem_din),
    .mem_bm         (mem_bm),
    .mem_dout       (mem_dout)
  );

  fhg_sram_1p_256x64 u_flowctx (
    .clk  (core_clock),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .bm   (mem_bm),
    .dout (mem_dout)
  );

  // build and parse packets

  // Register each lane's downlink stream beside the lane. The depacketizer's data flops are shared
  // by the four lanes, and routed setup from them to lane 0's pins missed by 0.34 ns across the die.
  for (genvar lane = 0; lane < 4; lane++) begin : g_dl_stage
    always_ff @(posedge core_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_dl_valid[lane] <= 1'b0;
      end else begin
        lane_dl_valid[lane] <= dl_valid[lane];
      end
    end

    always_ff @(posedge core_clock) begin
      lane_dl_data[128*lane +: 128] <= dl_data;
      lane_dl_keep[16*lane +: 16]   <= dl_keep;
      lane_dl_last[lane]            <= dl_last;
      lane_dl_axc[4*lane +: 4]      <= dl_axc;
      lane_dl_time[24*lane +: 24]   <= dl_time;
    end
  end

  // Register each lane's register bus beside the lane, both ways. The lanes span the die, so a
  // request or answer crosses it in a cycle of its own; the register file waits for the ack.
  for (genvar lane = 0; lane < 4; lane++) begin : g_reg_stage
    always_ff @(posedge core_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_reg_req[lane] <= 1'b0;
        reg_ack[lane]      <= 1'b0;
      end else begin
        lane_reg_req[lane] <= reg_req[lane];
        reg_ack[lane]      <= lane_reg_ack[lane];
      end
    end

    always_ff @(posedge core_clock) begin
      lane_reg_write[lane]          <= reg_write;
      lane_reg_addr[12*lane +: 12]  <= reg_addr;
      lane_reg_wdata[32*lane +: 32] <= reg_wdata;
      reg_rdata[32*lane +: 32]      <= lane_reg_rdata[32*lane +: 32];
    end
  end

  // Register each lane's uplink stream beside the lane. The slice's ready comes from a flop, so the
  // lane's ul_ready is short.
  logic [3:0] slice_in_ready;
  logic [3:0] running_q;
  logic [3:0] entering;
  logic [11:0] held_count;
  logic [3:0] held;
  logic [3:0] ul_open;

  // register the lane status, which would otherwise cross the die into the arbiter
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 4'd0;
    end else begin
      running_q <= lane_running;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_ul_slice
    // Let a new packet into the slice only while the lane runs; once its first beat is in, the rest follows
    assign lane_ul_ready[lane] = slice_in_ready[lane] && (running_q[lane] || entering[lane]);

    // Count the packets inside the two slices, from a first beat in to a last beat out. They can
    // hold the tail of one packet and the head of the next, so a single flag is not enough.
    logic       packet_in;
    logic       packet_out;
    logic [2:0] count_next;

    assign packet_in  = lane_ul_valid[lane] && lane_ul_ready[lane] && lane_ul_first[lane];
    assign packet_out = ul_valid[lane] && ul_ready[lane] && ul_last[lane];
    assign count_next = held_count[3*lane +: 3] + 3'(packet_in) - 3'(packet_out);

    always_ff @(posedge core_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entering[lane]          <= 1'b0;
        held_count[3*lane +: 3] <= 3'd0;
        held[lane]              <= 1'b0;
      end else begin
        if (lane_ul_valid[lane] && lane_ul_ready[lane]) begin
          entering[lane] <= !lane_ul_last[lane];
        end
        held_count[3*lane +: 3] <= count_next;
        held[lane]              <= (count_next != 3'd0);
      end
    end

    // Packets already in the slices are sent even if the lane stops meanwhile
    assign ul_open[lane] = running_q[lane] || held[lane];

    top_axis_slice #(
      .WIDTH (174)
    ) u_ul_slice (
      .clk       (core_clock),
      .rst_n     (core_rst_n),
      .in_valid  (lane_ul_valid[lane] && (running_q[lane] || entering[lane])),
      .in_ready  (slice_in_ready[lane]),
      .in_data   ({lane_ul_data[128*lane +: 128], lane_ul_keep[16*lane +: 16], lane_ul_last[lane], lane_ul_first[lane], lane_ul_axc[4*lane +: 4], lane_ul_time[24*lane +: 24]}),
      .out_valid (near_ul_valid[lane]),
      .out_ready (near_ul_ready[lane]),
      .out_data  (near_ul_bundle[174*lane +: 174])
    );

    // Register the stream again beside the packet engines. The four lanes' streams meet at the
    // packetizer's intake from across the die, and with the lanes at their placed size that path
    // came within 0.1 ns of its setup on the routed top, so the wires now end at these flops.
    top_axis_slice #(
      .WIDTH (174)
    ) u_ul_stage (
      .clk       (core_clock),
      .rst_n     (core_rst_n),
      .in_valid  (near_ul_valid[lane]),
      .in_ready  (near_ul_ready[lane]),
      .in_data   (near_ul_bundle[174*lane +: 174]),
      .out_valid (ul_valid[lane]),
      .out_ready (ul_ready[lane]),
      .out_data  ({ul_data[128*lane +: 128], ul_keep[16*lane +: 16], ul_last[lane], ul_first[lane], ul_axc[4*lane +: 4], ul_time[24*lane +: 24]})
    );
  end

  top_packetizer u_packetizer (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .ul_valid        (ul_valid),
    .ul_ready        (ul_ready),
    .ul_data         (ul_data),
    .ul_keep         (ul_keep),
    .ul_last         (ul_last),
    .ul_first        (ul_first),
    .ul_axc          (ul_axc),
    .ul_time         (ul_time),
    .lane_running    (ul_open),
    .src_mac         (src_mac),
    .roe_subtype     (roe_subtype),
    .vlan_en         (vlan_en),
    .vlan_tci        (vlan_tci),
    .ctx_req         (packet_ctx_req),
    .ctx_write       (packet_ctx_write),
    .ctx_addr        (packet_ctx_addr),
    .ctx_wdata       (packet_ctx_wdata),
    .ctx_busy        (packet_ctx_busy),
    .ctx_gnt         (packet_ctx_gnt),
    .ctx_rvalid      (packet_ctx_rvalid),
    .ctx_rdata       (ctx_rdata),
    .ctx_reg_waiting (reg_ctx_waiting),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ev_ul_packet    (ev_ul_packet),
    .ev_ul_discard   (ev_ul_discard)
  );

  top_depacketizer u_depacketizer (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .roe_subtype   (roe_subtype),
    .ctx_req       (lookup_req),
    .ctx_addr      (lookup_addr),
    .ctx_rvalid    (lookup_rvalid),
    .ctx_rdata     (ctx_rdata[63:57]),
    .lane_running  (lane_running),
    .dl_ready      (dl_ready),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_keep       (dl_keep),
    .dl_last       (dl_last),
    .dl_axc        (dl_axc),
    .dl_time       (dl_time),
    .ev_dl_packet  (ev_dl_packet),
    .ev_dl_discard (ev_dl_discard)
  );

endmodule
