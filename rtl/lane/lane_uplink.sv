// Lane uplink

module lane_uplink #(
  parameter int NUM_AXC = 16
) (
  input  logic                 clk_rx,
  input  logic                 rx_rst_n,
  input  logic                 clk_core,
  input  logic                 link_rst_n,
  input  logic                 core_rst_n,
  input  logic [15:0]          phy_rx_data,
  input  logic                 phy_rx_k,
  input  logic [NUM_AXC*6-1:0] cfg_width,
  input  logic [NUM_AXC*9-1:0] cfg_start,
  input  logic [NUM_AXC*9-1:0] cfg_rx_base,
  input  logic [23:0]          lt_time,
  output logic                 ul_valid,
  input  logic                 ul_ready,
  output logic [127:0]         ul_data,
  output logic [15:0]          ul_keep,
  output logic                 ul_last,
  output logic                 ul_first,
  output logic [3:0]           ul_axc,
  output logic [23:0]          ul_time,
  output logic                 ul_idle,
  output logic                 link_up_core,
  output logic                 ev_ul_overrun
);

  // framer
  logic        word_valid;
  logic [4:0]  word_index;
  logic [15:0] word_data;
  logic        link_up;

  lane_rx_framer u_framer (
    .clk_rx     (clk_rx),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (phy_rx_data),
    .rx_k       (phy_rx_k),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_data  (word_data),
    .link_up    (link_up)
  );

  // demapper into the receive buffer
  logic        write_men;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [5:0]  frame_gray;

  lane_demapper #(
    .NUM_AXC (NUM_AXC)
  ) u_demapper (
    .clk_rx      (clk_rx),
    .rx_rst_n    (rx_rst_n),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_data   (word_data),
    .cfg_width   (cfg_width),
    .cfg_start   (cfg_start),
    .cfg_rx_base (cfg_rx_base),
    .buf_men     (write_men),
    .buf_addr    (write_addr),
    .buf_din     (write_data),
    .frame_gray  (frame_gray)
  );

  // receive buffer, written on clk_rx and read on clk_core
  logic        read_men;
  logic [8:0]  read_addr;
  logic [31:0] read_data;
  logic [31:0] port_a_dout_unused;

  fhg_sram_2p_512x32 u_rxbuf (
    .a_clk  (clk_rx),
    .a_men  (write_men),
    .a_wen  (write_men),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (write_data),
    .a_bm   (32'hFFFF_FFFF),
    .a_dout (port_a_dout_unused),
    .b_clk  (clk_core),
    .b_men  (read_men),
    .b_wen  (1'b0),
    .b_ren  (read_men),
    .b_addr (read_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (read_data)
  );

  // reader and staging buffer
  lane_ul_reader #(
    .NUM_AXC (NUM_AXC)
  ) u_reader (
    .clk_core      (clk_core),
    .link_rst_n    (link_rst_n),
    .core_rst_n    (core_rst_n),
    .frame_gray    (frame_gray),
    .cfg_width     (cfg_width),
    .cfg_rx_base   (cfg_rx_base),
    .lt_time       (lt_time),
    .buf_men       (read_men),
    .buf_addr      (read_addr),
    .buf_dout      (read_data),
    .ul_valid      (ul_valid),
    .ul_ready      (ul_ready),
    .ul_data       (ul_data),
    .ul_keep       (ul_keep),
    .ul_last       (ul_last),
    .ul_first      (ul_first),
    .ul_axc        (ul_axc),
    .ul_time       (ul_time),
    .ul_idle       (ul_idle),
    .ev_ul_overrun (ev_ul_overrun)
  );

  // link state into clk_core
  fhg_sync u_link_sync (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (link_up),
    .q     (link_up_core)
  );

endmodule
