// Transmit alignment watch

module lane_tx_watch (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [23:0] lt_time,
  input  logic        word_beat,
  input  logic        play_aligned,
  output logic        drop_toggle,
  output logic        unalign,
  output logic        tracking
);

  localparam logic [23:0] TIME_LAST = 24'd9830399;
  // Bit 1 of the word counter changes every two clk_tx cycles and holds for at most three across
  // a realignment, so six cycles without a change mean that clk_tx has stopped.
  localparam logic [2:0] STOP_CYCLES = 3'd6;
  // The alignment crosses back before the slot code of the realignment, so it is trusted only
  // after SETTLE_CYCLES.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // step of local time
  logic [23:0] lt_expected;
  logic        lt_step;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lt_expected <= 24'd0;
      lt_step <= 1'b0;
    end else begin
      lt_expected <= (lt_time == TIME_LAST) ? 24'd0 : lt_time + 24'd1;
      lt_step <= lt_time != lt_expected;
    end
  end

  // Drop the alignment at a step through a toggle, which clk_tx takes synchronously while it runs
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (lt_step) begin
      drop_toggle <= !drop_toggle;
    end
  end

  // clk_tx activity
  logic       beat_sync;
  logic       beat_last;
  logic [2:0] idle_count;
  logic       tx_stopped;

  fhg_sync u_beat_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (word_beat),
    .q     (beat_sync)
  );

  assign tx_stopped = idle_count == STOP_CYCLES;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_last <= 1'b0;
      idle_count <= 3'd0;
    end else begin
      beat_last <= beat_sync;
      if (beat_sync != beat_last) begin
        idle_count <= 3'd0;
      end else if (!tx_stopped) begin
        idle_count <= idle_count + 3'd1;
      end
    end
  end

  // alignment from clk_tx
  logic       aligned_sync;
  logic [3:0] settle_count;

  fhg_sync u_aligned_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (play_aligned),
    .q     (aligned_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 4'd0;
      tracking <= 1'b0;
    end else begin
      if (!aligned_sync) begin
        settle_count <= 4'd0;
      end else if (settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 4'd1;
      end
      tracking <= aligned_sync && (settle_count == SETTLE_CYCLES);
    end
  end

  // Clear the alignment asynchronously once clk_tx is seen stopped, so that playout reads nothing
  // at its first edges when the clock returns. The request ends when the cleared alignment has
  // crossed back, which needs no clk_tx edge.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unalign <= 1'b0;
    end else begin
      unalign <= aligned_sync && tx_stopped;
    end
  end

endmodule
