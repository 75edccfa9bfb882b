// Jitter-buffer depth loop

module lane_depth_ctrl #(
  parameter int NUM_AXC = 16
) (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 lt_hf_tick,
  input  logic                 done_valid,
  input  logic [3:0]           done_axc,
  input  logic [6:0]           done_first,
  input  logic [6:0]           tx_slot,
  input  logic                 tx_tracking,
  input  logic [NUM_AXC*7-1:0] cfg_target,
  input  logic [NUM_AXC-1:0]   cfg_loop_en,
  output logic [NUM_AXC*7-1:0] depth,
  output logic                 trim_valid,
  output logic [3:0]           trim_axc,
  output logic                 trim_up,
  output logic                 ev_trim
);

  // depth of the packet end ahead of the transmit slot, modulo 68
  logic signed [8:0] depth_raw;
  logic [6:0]        depth_now;

  assign depth_raw = $signed({2'b00, done_first}) + 9'sd16 - $signed({2'b00, tx_slot});

  always_comb begin
    if (depth_raw >= 9'sd68) begin
      depth_now = 7'(depth_raw - 9'sd68);
    end else if (depth_raw < 9'sd0) begin
      depth_now = 7'(depth_raw + 9'sd68);
    end else begin
      depth_now = depth_raw[6:0];
    end
  end

  // scan the containers once per hyperframe
  logic               scan_active;
  logic [3:0]         scan_axc;
  logic [NUM_AXC-1:0] recorded;
  logic [6:0]         scan_depth;
  logic [6:0]         scan_target;
  logic               scan_enable;
  logic               scan_fresh;

  always_comb begin
    scan_depth = 7'd0;
    scan_target = 7'd0;
    scan_enable = 1'b0;
    scan_fresh = 1'b0;
    for (int c = 0; c < NUM_AXC; c++) begin
      if (scan_axc == 4'(c)) begin
        scan_depth = depth[c*7 +: 7];
        scan_target = cfg_target[c*7 +: 7];
        scan_enable = cfg_loop_en[c];
        scan_fresh = recorded[c];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_active <= 1'b0;
      scan_axc <= 4'd0;
      trim_valid <= 1'b0;
      trim_axc <= 4'd0;
      trim_up <= 1'b0;
    end else begin
      trim_valid <= 1'b0;
      if (lt_hf_tick) begin
        scan_active <= 1'b1;
        scan_axc <= 4'd0;
      end else if (scan_active) begin
        trim_valid <= scan_enable && scan_fresh && (scan_depth != scan_target);
        trim_axc <= scan_axc;
        trim_up <= scan_depth < scan_target;
        scan_axc <= scan_axc + 4'd1;
        if (scan_axc == 4'(NUM_AXC - 1)) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  assign ev_trim = trim_valid;

  // record the depth at each packet write, a measurement serves one scan
  // A transmit slot that is not aligned to the slot count gives no depth, so nothing is recorded
  // until playout has realigned after a reset, a clk_tx stop or a step of local time.
  for (genvar c = 0; c < NUM_AXC; c++) begin : g_container
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        depth[c*7 +: 7] <= 7'd0;
        recorded[c] <= 1'b0;
      end else begin
        if (done_valid && tx_tracking && (done_axc == 4'(c))) begin
          depth[c*7 +: 7] <= depth_now;
          recorded[c] <= 1'b1;
        end else if (scan_active && !lt_hf_tick && (scan_axc == 4'(c))) begin
          recorded[c] <= 1'b0;
        end
      end
    end
  end

endmodule
