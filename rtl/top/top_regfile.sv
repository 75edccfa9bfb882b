// Register file

module top_regfile (
  input  logic          clk_cfg,
  input  logic          cfg_rst_n,
  input  logic          clk_core,
  input  logic          core_rst_n,

  // AXI4-Lite slave, clk_cfg
  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [15:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // configuration
  output logic [3:0]    lane_en,
  output logic [47:0]   src_mac,
  output logic [7:0]    roe_subtype,
  output logic          vlan_en,
  output logic [15:0]   vlan_tci,
  output logic [23:0]   pulse_offset,

  // status, clk_core
  input  logic [3:0]    lane_link_up,
  input  logic [3:0]    lane_los,
  input  logic [3:0]    lane_running,
  input  logic [23:0]   local_time,
  input  logic [63:0]   tod,

  // counter events, clk_core
  input  logic          ev_ul_packet,
  input  logic          ev_dl_packet,
  input  logic          ev_dl_discard,
  input  logic          ev_ul_discard,

  // flow context access, clk_core
  output logic          ctx_req,
  output logic          ctx_write,
  output logic [7:0]    ctx_addr,
  output logic [63:0]   ctx_wdata,
  input  logic          ctx_gnt,
  input  logic          ctx_rvalid,
  input  logic [63:0]   ctx_rdata,

  // lane register buses, clk_core
  output logic [3:0]    reg_req,
  output logic          reg_write,
  output logic [11:0]   reg_addr,
  output logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_ack,
  input  logic [127:0]  reg_rdata
);

  localparam logic [31:0] DEVICE_ID = 32'h46484731;

  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_LANE,
    AXI_WRITE_RESP,
    AXI_READ_RESP
  } axi_state_t;

  // accept AXI4-Lite channels

  axi_state_t  axi_state;
  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_start;
  logic        read_start;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take  = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;

  // Run one transaction at a time, a complete write ahead of a read
  assign write_start = (axi_state == AXI_IDLE) && aw_full && w_full;
  assign read_start  = (axi_state == AXI_IDLE) && ar_full && !(aw_full && w_full);

  assign aw_full_next = (aw_full && !write_start) || aw_take;
  assign w_full_next  = (w_full && !write_start) || w_take;
  assign ar_full_next = (ar_full && !read_start) || ar_take;

  // hold each channel until its transaction starts
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      ar_full        <= ar_full_next;
      s_axil_awready <= !aw_full_next;
      s_axil_wready  <= !w_full_next;
      s_axil_arready <= !ar_full_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // decode addresses

  logic        write_top;
  logic        write_lane;
  logic        read_top;
  logic        read_lane;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic [3:0]  write_region;
  logic [3:0]  read_region;

  assign write_region = aw_addr[15:12] - 4'd1;
  assign read_region  = ar_addr[15:12] - 4'd1;
  assign write_top    = (aw_addr[15:8] == 8'h00);
  assign read_top     = (ar_addr[15:8] == 8'h00);
  assign write_lane   = (write_region < 4'd4);
  assign read_lane    = (read_region < 4'd4);
  assign write_index  = aw_addr[7:2];
  assign read_index   = ar_addr[7:2];

  // hold top registers

  logic [3:0]  lane_enable;
  logic [7:0]  flowctx_addr;
  logic [31:0] flowctx_data_lo;
  logic [31:0] flowctx_data_hi;
  logic        flowctx_busy;
  logic        flowctx_toggle;
  logic        flowctx_write;
  logic        flowctx_ack_seen;
  logic        flowctx_ack_toggle;
  logic [63:0] flowctx_rdata_core;
  logic        flowctx_done;
  logic [3:0]  counter_clear;
  logic [31:0] counter [4];

  assign flowctx_done = (flowctx_ack_toggle != flowctx_ack_seen);

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      lane_enable      <= '0;
      src_mac          <= '0;
      roe_subtype      <= '0;
      vlan_en          <= 1'b0;
      vlan_tci         <= '0;
      pulse_offset     <= '0;
      flowctx_addr     <= '0;
      flowctx_data_lo  <= '0;
      flowctx_data_hi  <= '0;
      flowctx_busy     <= 1'b0;
      flowctx_toggle   <= 1'b0;
      flowctx_write    <= 1'b0;
      flowctx_ack_seen <= 1'b0;
      counter_clear    <= '0;
    end else begin
      counter_clear <= '0;

      // finish a flow context access
      if (flowctx_done) begin
        flowctx_ack_seen <= flowctx_ack_toggle;
        flowctx_busy     <= 1'b0;
        if (!flowctx_write) begin
          flowctx_data_lo <= flowctx_rdata_core[31:0];
          flowctx_data_hi <= flowctx_rdata_core[63:32];
        end
      end

      // write a top register
      if (write_start && write_top) begin
        case (write_index)
          6'h01: lane_enable <= w_data[3:0];
          6'h03: src_mac[31:0] <= w_data;
          6'h04: src_mac[47:32] <= w_data[15:0];
          6'h05: begin
            roe_subtype <= w_data[7:0];
            vlan_en     <= w_data[16];
          end
          6'h06: vlan_tci <= w_data[15:0];
          6'h07: pulse_offset <= w_data[23:0];
          6'h08: counter_clear[0] <= 1'b1;
          6'h09: counter_clear[1] <= 1'b1;
          6'h0A: counter_clear[2] <= 1'b1;
          6'h0B: counter_clear[3] <= 1'b1;
          6'h0C: if (!flowctx_busy) flowctx_addr <= w_data[7:0];
          6'h0D: if (!flowctx_busy) flowctx_data_lo <= w_data;
          6'h0E: if (!flowctx_busy) flowctx_data_hi <= w_data;
          6'h0F: begin
            if (!flowctx_busy && ((w_data[1:0] == 2'd1) || (w_data[1:0] == 2'd2))) begin
              flowctx_busy   <= 1'b1;
              flowctx_write  <= w_data[1];
              flowctx_toggle <= !flowctx_toggle;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // read a top register
  logic [31:0] top_rdata;

  always_comb begin
    case (read_index)
      6'h00:   top_rdata = DEVICE_ID;
      6'h01:   top_rdata = {28'd0, lane_enable};
      6'h02:   top_rdata = {20'd0, lane_running, lane_los, lane_link_up};
      6'h03:   top_rdata = src_mac[31:0];
      6'h04:   top_rdata = {16'd0, src_mac[47:32]};
      6'h05:   top_rdata = {15'd0, vlan_en, 8'd0, roe_subtype};
      6'h06:   top_rdata = {16'd0, vlan_tci};
      6'h07:   top_rdata = {8'd0, pulse_offset};
      6'h08:   top_rdata = counter[0];
      6'h09:   top_rdata = counter[1];
      6'h0A:   top_rdata = counter[2];
      6'h0B:   top_rdata = counter[3];
      6'h0C:   top_rdata = {24'd0, flowctx_addr};
      6'h0D:   top_rdata = flowctx_data_lo;
      6'h0E:   top_rdata = flowctx_data_hi;
      6'h0F:   top_rdata = {31'd0, flowctx_busy};
      6'h10:   top_rdata = {8'd0, local_time};
      6'h11:   top_rdata = tod[31:0];
      6'h12:   top_rdata = tod[63:32];
      default: top_rdata = 32'd0;
    endcase
  end

  // run transactions and respond

  logic        lane_toggle;
  logic [1:0]  lane_select;
  logic        lane_ack_seen;
  logic        lane_ack_toggle;
  logic [31:0] lane_rdata_core;
  logic        lane_done;

  assign lane_done = (lane_ack_toggle != lane_ack_seen);

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_state     <= AXI_IDLE;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
      lane_toggle   <= 1'b0;
      lane_select   <= '0;
      lane_ack_seen <= 1'b0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          if (write_start) begin
            if (write_lane) begin
              lane_toggle <= !lane_toggle;
              lane_select <= write_region[1:0];
              reg_write   <= 1'b1;
              reg_addr    <= aw_addr[11:0];
              reg_wdata   <= w_data;
              axi_state   <= AXI_LANE;
            end else begin
              s_axil_bvalid <= 1'b1;
              axi_state     <= AXI_WRITE_RESP;
            end
          end else if (read_start) begin
            if (read_lane) begin
              lane_toggle <= !lane_toggle;
              lane_select <= read_region[1:0];
              reg_write   <= 1'b0;
              reg_addr    <= ar_addr[11:0];
              axi_state   <= AXI_LANE;
            end else begin
              s_axil_rdata  <= read_top ? top_rdata : 32'd0;
              s_axil_rvalid <= 1'b1;
              axi_state     <= AXI_READ_RESP;
            end
          end
        end
        AXI_LANE: begin
          if (lane_done) begin
            lane_ack_seen <= lane_ack_toggle;
            if (reg_write) begin
              s_axil_bvalid <= 1'b1;
              axi_state     <= AXI_WRITE_RESP;
            end else begin
              s_axil_rdata  <= lane_rdata_core;
              s_axil_rvalid <= 1'b1;
              axi_state     <= AXI_READ_RESP;
            end
          end
        end
        AXI_WRITE_RESP: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            axi_state     <= AXI_IDLE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            axi_state     <= AXI_IDLE;
          end
        end
      endcase
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // serve lane and flow context requests on clk_core

  logic       lane_request_seen;
  logic       lane_waiting;
  logic       flowctx_request_seen;
  logic       flowctx_waiting;
  logic [3:0] counter_event;

  // Toggles carry each request from clk_cfg to clk_core and back, because
  // a one-cycle pulse on either side can fall between the other's edges
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_en              <= '0;
      reg_req              <= '0;
      lane_request_seen    <= 1'b0;
      lane_waiting         <= 1'b0;
      lane_ack_toggle      <= 1'b0;
      lane_rdata_core      <= '0;
      ctx_req              <= 1'b0;
      flowctx_request_seen <= 1'b0;
      flowctx_waiting      <= 1'b0;
      flowctx_ack_toggle   <= 1'b0;
      flowctx_rdata_core   <= '0;
    end else begin
      lane_en <= lane_enable;

      // lane register bus
      reg_req <= '0;
      if (lane_toggle != lane_request_seen) begin
        lane_request_seen <= lane_toggle;
        reg_req           <= 4'b0001 << lane_select;
        lane_waiting      <= 1'b1;
      end
      if (lane_waiting && reg_ack[lane_select]) begin
        lane_waiting    <= 1'b0;
        lane_rdata_core <= reg_rdata[32*lane_select +: 32];
        lane_ack_toggle <= !lane_ack_toggle;
      end

      // flow context port
      if (flowctx_toggle != flowctx_request_seen) begin
        flowctx_request_seen <= flowctx_toggle;
        ctx_req              <= 1'b1;
      end
      if (ctx_req && ctx_gnt) begin
        ctx_req <= 1'b0;
        if (flowctx_write) begin
          flowctx_ack_toggle <= !flowctx_ack_toggle;
        end else begin
          flowctx_waiting <= 1'b1;
        end
      end
      if (flowctx_waiting && ctx_rvalid) begin
        flowctx_waiting    <= 1'b0;
        flowctx_rdata_core <= ctx_rdata;
        flowctx_ack_toggle <= !flowctx_ack_toggle;
      end
    end
  end

  assign ctx_write = flowctx_write;
  assign ctx_addr  = flowctx_addr;
  assign ctx_wdata = {flowctx_data_hi, flowctx_data_lo};

  // Count events on clk_core, a cycle after they occur, because they come
  // late in the cycle from the packet engines. A clear from clk_cfg lasts
  // two cycles here.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter_event <= '0;
      for (int index = 0; index < 4; index++) begin
        counter[index] <= '0;
      end
    end else begin
      counter_event <= {ev_ul_discard, ev_dl_discard, ev_dl_packet, ev_ul_packet};
      for (int index = 0; index < 4; index++) begin
        if (counter_clear[index]) begin
          counter[index] <= '0;
        end else if (counter_event[index] && (counter[index] != 32'hFFFF_FFFF)) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // check the bus rules
  assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n) $past(1'b1) |->
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata))
    else $error("read response changed while stalled");

  assert property (@(posedge clk_cfg) disable iff (!cfg_rst_n) $past(1'b1) |->
    !(s_axil_bvalid && s_axil_rvalid))
    else $error("write and read responses at once");

  assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
    (reg_ack & ~(lane_waiting ? (4'b0001 << lane_select) : 4'b0000)) == 4'b0000)
    else $error("lane register ack without a request");

endmodule
