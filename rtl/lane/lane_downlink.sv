// Lane downlink

module lane_downlink #(
  parameter int NUM_AXC = 16
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  clk_tx,
  input  logic                  tx_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [23:0]           lt_time,
  input  logic [6:0]            lt_slot,
  input  logic                  lt_hf_tick,
  input  logic                  lt_bf_tick,
  input  logic                  dl_valid,
  input  logic [127:0]          dl_data,
  input  logic [15:0]           dl_keep,
  input  logic                  dl_last,
  input  logic [3:0]            dl_axc,
  input  logic [23:0]           dl_time,
  output logic                  dl_ready,
  output logic                  dl_idle,
  input  logic [NUM_AXC*6-1:0]  cfg_width,
  input  logic [NUM_AXC*9-1:0]  cfg_start,
  input  logic [NUM_AXC*15-1:0] cfg_jb_base,
  input  logic [7:0]            cfg_win_lo,
  input  logic [7:0]            cfg_win_hi,
  input  logic [NUM_AXC*7-1:0]  cfg_target,
  input  logic [NUM_AXC-1:0]    cfg_loop_en,
  input  logic [NUM_AXC*8-1:0]  offset,
  output logic                  trim_valid,
  output logic [3:0]            trim_axc,
  output logic                  trim_up,
  output logic [NUM_AXC*7-1:0]  depth,
  output logic                  ev_drop_late,
  output logic                  ev_drop_early,
  output logic [3:0]            ev_drop_axc,
  output logic                  ev_len_err,
  output logic                  ev_trim,
  output logic [15:0]           phy_tx_data,
  output logic                  phy_tx_k
);

  // the memories need no scan control and basic-frame timing comes from the slot count
  logic unused_inputs;
  assign unused_inputs = scan_en ^ lt_bf_tick;

  // ingress to writer
  logic [3:0]  read_beat_even;
  logic [3:0]  read_beat_odd;
  logic [63:0] chunk_even;
  logic [63:0] chunk_odd;
  logic        head_valid;
  logic        head_done;
  logic [3:0]  head_axc;
  logic [6:0]  head_first;
  logic [4:0]  head_base;
  logic [3:0]  head_beats;
  logic        head_len_ok;
  logic        head_pop;
  logic        release_valid;
  logic [4:0]  release_ptr;

  lane_dl_ingress #(
    .NUM_AXC (NUM_AXC)
  ) u_ingress (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .lt_time       (lt_time),
    .lt_slot       (lt_slot),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_keep       (dl_keep),
    .dl_last       (dl_last),
    .dl_axc        (dl_axc),
    .dl_time       (dl_time),
    .dl_ready      (dl_ready),
    .dl_idle       (dl_idle),
    .cfg_width     (cfg_width),
    .cfg_win_lo    (cfg_win_lo),
    .cfg_win_hi    (cfg_win_hi),
    .offset        (offset),
    .ev_drop_late  (ev_drop_late),
    .ev_drop_early (ev_drop_early),
    .ev_drop_axc   (ev_drop_axc),
    .ev_len_err    (ev_len_err),
    .read_beat_even (read_beat_even),
    .read_beat_odd  (read_beat_odd),
    .chunk_even     (chunk_even),
    .chunk_odd      (chunk_odd),
    .head_valid    (head_valid),
    .head_done     (head_done),
    .head_axc      (head_axc),
    .head_first    (head_first),
    .head_base     (head_base),
    .head_beats    (head_beats),
    .head_len_ok   (head_len_ok),
    .head_pop      (head_pop),
    .release_valid (release_valid),
    .release_ptr   (release_ptr)
  );

  // writer
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        write0;
  logic        write1;
  logic        done_valid;
  logic [3:0]  done_axc;
  logic [6:0]  done_first;
  logic [6:0]  tx_slot;

  lane_dl_writer #(
    .NUM_AXC (NUM_AXC)
  ) u_writer (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .cfg_width     (cfg_width),
    .cfg_jb_base   (cfg_jb_base),
    .head_valid    (head_valid),
    .head_done     (head_done),
    .head_axc      (head_axc),
    .head_first    (head_first),
    .head_base     (head_base),
    .head_beats    (head_beats),
    .head_len_ok   (head_len_ok),
    .head_pop      (head_pop),
    .read_beat_even (read_beat_even),
    .read_beat_odd  (read_beat_odd),
    .chunk_even     (chunk_even),
    .chunk_odd      (chunk_odd),
    .release_valid (release_valid),
    .release_ptr   (release_ptr),
    .mem_addr      (write_addr),
    .mem_data      (write_data),
    .mem_mask      (write_mask),
    .mem_write0    (write0),
    .mem_write1    (write1),
    .done_valid    (done_valid),
    .done_axc      (done_axc),
    .done_first    (done_first),
    .lt_slot       (lt_slot),
    .tx_slot       (tx_slot)
  );

  // slot validity
  logic [NUM_AXC*68-1:0] slot_valid;
  logic                  tx_tracking;

  lane_slot_valid #(
    .NUM_AXC (NUM_AXC)
  ) u_slot_valid (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .set_valid   (done_valid),
    .set_axc     (done_axc),
    .set_first   (done_first),
    .lt_slot     (lt_slot),
    .tx_slot     (tx_slot),
    .tx_tracking (tx_tracking),
    .slot_valid  (slot_valid)
  );

  // depth loop
  lane_depth_ctrl #(
    .NUM_AXC (NUM_AXC)
  ) u_depth_ctrl (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .lt_hf_tick  (lt_hf_tick),
    .done_valid  (done_valid),
    .done_axc    (done_axc),
    .done_first  (done_first),
    .tx_slot     (tx_slot),
    .tx_tracking (tx_tracking),
    .cfg_target  (cfg_target),
    .cfg_loop_en (cfg_loop_en),
    .depth       (depth),
    .trim_valid  (trim_valid),
    .trim_axc    (trim_axc),
    .trim_up     (trim_up),
    .ev_trim     (ev_trim)
  );

  // crossings between clk_core and clk_tx
  logic       hf_toggle;
  logic [6:0] hf_slot;
  logic [6:0] slot_gray;

  lane_dl_tick_launch u_tick_launch (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .lt_hf_tick (lt_hf_tick),
    .lt_slot    (lt_slot),
    .hf_toggle  (hf_toggle),
    .hf_slot    (hf_slot)
  );

  lane_gray68_sync u_slot_sync (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .slot_gray  (slot_gray),
    .tx_slot    (tx_slot)
  );

  // transmit alignment, dropped at a clk_tx stop or a step of local time
  logic play_aligned;
  logic word_beat;
  logic drop_toggle;
  logic unalign;
  logic align_source_n;
  logic align_rst_n;

  lane_tx_watch u_tx_watch (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .lt_time      (lt_time),
    .word_beat    (word_beat),
    .play_aligned (play_aligned),
    .drop_toggle  (drop_toggle),
    .unalign      (unalign),
    .tracking     (tx_tracking)
  );

  assign align_source_n = tx_rst_n & ~unalign;

  fhg_reset_sync u_align_reset (
    .clk       (clk_tx),
    .rst_in_n  (align_source_n),
    .test_mode (test_mode),
    .rst_out_n (align_rst_n)
  );

  // playout
  logic [8:0]  read_addr;
  logic [1:0]  read_enable;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  lane_playout #(
    .NUM_AXC (NUM_AXC)
  ) u_playout (
    .clk_tx      (clk_tx),
    .tx_rst_n    (tx_rst_n),
    .align_rst_n (align_rst_n),
    .cfg_width   (cfg_width),
    .cfg_start   (cfg_start),
    .cfg_jb_base (cfg_jb_base),
    .slot_valid  (slot_valid),
    .hf_toggle   (hf_toggle),
    .hf_slot     (hf_slot),
    .drop_toggle (drop_toggle),
    .mem_addr    (read_addr),
    .mem_read    (read_enable),
    .mem_data0   (read_data0),
    .mem_data1   (read_data1),
    .slot_gray   (slot_gray),
    .aligned     (play_aligned),
    .word_beat   (word_beat),
    .phy_tx_data (phy_tx_data),
    .phy_tx_k    (phy_tx_k)
  );

  // jitter buffer, even words in u_jbuf0 and odd words in u_jbuf1
  logic [31:0] unused_dout0;
  logic [31:0] unused_dout1;

  fhg_sram_2p_512x32 u_jbuf0 (
    .a_clk  (clk_core),
    .a_men  (write0),
    .a_wen  (write0),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (write_data[31:0]),
    .a_bm   (write_mask[31:0]),
    .a_dout (unused_dout0),
    .b_clk  (clk_tx),
    .b_men  (read_enable[0]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[0]),
    .b_addr (read_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (read_data0)
  );

  fhg_sram_2p_512x32 u_jbuf1 (
    .a_clk  (clk_core),
    .a_men  (write1),
    .a_wen  (write1),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (write_data[63:32]),
    .a_bm   (write_mask[63:32]),
    .a_dout (unused_dout1),
    .b_clk  (clk_tx),
    .b_men  (read_enable[1]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[1]),
    .b_addr (read_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (read_data1)
  );

endmodule
