// Downlink ingress

module lane_dl_ingress #(
  parameter int NUM_AXC = 16
) (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic [23:0]          lt_time,
  input  logic [6:0]           lt_slot,
  input  logic                 dl_valid,
  input  logic [127:0]         dl_data,
  input  logic [15:0]          dl_keep,
  input  logic                 dl_last,
  input  logic [3:0]           dl_axc,
  input  logic [23:0]          dl_time,
  output logic                 dl_ready,
  output logic                 dl_idle,
  input  logic [NUM_AXC*6-1:0] cfg_width,
  input  logic [7:0]           cfg_win_lo,
  input  logic [7:0]           cfg_win_hi,
  input  logic [NUM_AXC*8-1:0] offset,
  output logic                 ev_drop_late,
  output logic                 ev_drop_early,
  output logic [3:0]           ev_drop_axc,
  output logic                 ev_len_err,
  input  logic [3:0]           read_beat_even,
  input  logic [3:0]           read_beat_odd,
  output logic [63:0]          chunk_even,
  output logic [63:0]          chunk_odd,
  output logic                 head_valid,
  output logic                 head_done,
  output logic [3:0]           head_axc,
  output logic [6:0]           head_first,
  output logic [4:0]           head_base,
  output logic [3:0]           head_beats,
  output logic                 head_len_ok,
  input  logic                 head_pop,
  input  logic                 release_valid,
  input  logic [4:0]           release_ptr
);

  localparam int MAX_BEATS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam logic signed [21:0] FRAME_MODULUS = 22'sd307200;
  localparam logic signed [21:0] HALF_MODULUS = 22'sd153600;

  // per-container tables, padded to the 16 values of dl_axc
  logic [5:0]        width_table [16];
  logic signed [7:0] offset_table [16];
  logic signed [7:0] lo_eff [16];
  logic signed [7:0] hi_eff [16];
  logic signed [7:0] offset_eff [16];

  for (genvar c = 0; c < 16; c++) begin : g_table
    if (c < NUM_AXC) begin : g_used
      assign width_table[c] = cfg_width[c*6 +: 6];
      assign offset_table[c] = offset[c*8 +: 8];
    end else begin : g_unused
      assign width_table[c] = 6'd0;
      assign offset_table[c] = 8'sd0;
    end
  end

  // fold the offset into the window, one cycle behind a change
  // The slot takes the same registered offset, so that a packet checked in the cycle after a
  // change is placed by the offset its window was formed with.
  // The first slot stays at least 5 frames ahead. At 3 the writer's first word, which also holds
  // the end of the slot before, was written one clk_tx edge before playout read that slot.
  function automatic logic signed [7:0] lower_bound(input logic signed [7:0] window,
                                                    input logic signed [7:0] shift);
    logic signed [8:0] limit;
    limit = 9'sd5 - 9'(shift);
    if (9'(window) > limit) begin
      return window;
    end
    return limit[7:0];
  endfunction

  function automatic logic signed [7:0] upper_bound(input logic signed [7:0] window,
                                                    input logic signed [7:0] shift);
    logic signed [8:0] limit;
    limit = 9'sd50 - 9'(shift);
    if (9'(window) < limit) begin
      return window;
    end
    return limit[7:0];
  endfunction

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 16; c++) begin
        lo_eff[c] <= 8'sd5;
        hi_eff[c] <= 8'sd50;
        offset_eff[c] <= 8'sd0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        lo_eff[c] <= lower_bound($signed(cfg_win_lo), offset_table[c]);
        hi_eff[c] <= upper_bound($signed(cfg_win_hi), offset_table[c]);
        offset_eff[c] <= offset_table[c];
      end
    end
  end

  // input packet tracking
  logic       in_packet;
  logic       packet_accept;
  logic [3:0] packet_beats;
  logic [7:0] packet_bytes;
  logic       packet_oversize;
  logic [3:0] packet_axc;
  logic       first_beat;

  assign first_beat = dl_valid && !in_packet;

  // presentation-time check, one cycle from the first beat to the decision
  logic signed [21:0] pt_frame;
  logic signed [21:0] lt_frame;
  logic signed [21:0] window_lo;
  logic signed [21:0] window_hi;
  logic               above_lo_now;
  logic               above_lo_next;
  logic               above_lo_prev;
  logic               below_hi_now;
  logic               below_hi_next;
  logic               below_hi_prev;
  logic               far_ahead;
  logic               far_behind;
  logic               in_now;
  logic               in_next;
  logic               in_prev;
  logic               check_accept;
  logic               check_late;
  logic               nearest_above_lo;

  assign pt_frame = $signed({3'b000, dl_time[23:5]});
  assign lt_frame = $signed({3'b000, lt_time[23:5]});
  assign window_lo = 22'(lo_eff[dl_axc]);
  assign window_hi = 22'(hi_eff[dl_axc]);

  // compare each candidate difference with both bounds in parallel
  assign above_lo_now = (pt_frame - lt_frame - window_lo) >= 22'sd0;
  assign above_lo_next = (pt_frame - lt_frame - window_lo + FRAME_MODULUS) >= 22'sd0;
  assign above_lo_prev = (pt_frame - lt_frame - window_lo - FRAME_MODULUS) >= 22'sd0;
  assign below_hi_now = (window_hi + lt_frame - pt_frame) >= 22'sd0;
  assign below_hi_next = (window_hi + lt_frame - pt_frame - FRAME_MODULUS) >= 22'sd0;
  assign below_hi_prev = (window_hi + lt_frame - pt_frame + FRAME_MODULUS) >= 22'sd0;
  assign far_ahead = (pt_frame - lt_frame - HALF_MODULUS) >= 22'sd0;
  assign far_behind = (pt_frame - lt_frame + HALF_MODULUS) < 22'sd0;

  assign in_now = above_lo_now && below_hi_now;
  assign in_next = above_lo_next && below_hi_next;
  assign in_prev = above_lo_prev && below_hi_prev;
  assign check_accept = in_now || in_next || in_prev;

  // classify a drop by the candidate nearest to zero
  always_comb begin
    if (far_ahead) begin
      nearest_above_lo = above_lo_prev;
    end else if (far_behind) begin
      nearest_above_lo = above_lo_next;
    end else begin
      nearest_above_lo = above_lo_now;
    end
  end

  assign check_late = !check_accept && !nearest_above_lo;

  // the corrected candidates differ from the raw difference by a multiple of 4096
  logic signed [7:0] check_frames;
  assign check_frames = dl_time[12:5] - lt_time[12:5];

  // frame numbers ignore the cycle within the frame
  logic unused_cycle_bits;
  assign unused_cycle_bits = ^{dl_time[4:0], lt_time[4:0]};

  logic signed [7:0] slot_base;
  assign slot_base = $signed({1'b0, lt_slot}) + offset_eff[dl_axc];

  // beat accounting
  logic       beat_accept;
  logic [3:0] beats_before;
  logic       beat_store;
  logic       beat_extra;
  logic [4:0] beat_bytes;
  logic [7:0] bytes_total;
  logic       oversize_total;
  logic [3:0] axc_now;

  assign beat_accept = first_beat ? check_accept : packet_accept;
  assign beats_before = first_beat ? 4'd0 : packet_beats;
  assign beat_store = dl_valid && beat_accept && (beats_before < 4'(MAX_BEATS));
  assign beat_extra = dl_valid && beat_accept && (beats_before >= 4'(MAX_BEATS));
  assign axc_now = first_beat ? dl_axc : packet_axc;

  always_comb begin
    beat_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      beat_bytes = beat_bytes + 5'(dl_keep[i]);
    end
  end

  assign bytes_total = (first_beat ? 8'd0 : packet_bytes) + 8'(beat_bytes);
  assign oversize_total = (first_beat ? 1'b0 : packet_oversize) || beat_extra;

  logic       in_packet_next;
  logic       packet_accept_next;
  logic [3:0] packet_beats_next;

  always_comb begin
    in_packet_next = in_packet;
    packet_accept_next = packet_accept;
    packet_beats_next = packet_beats;
    if (dl_valid) begin
      in_packet_next = !dl_last;
      packet_accept_next = beat_accept;
      packet_beats_next = (beats_before == 4'(MAX_BEATS)) ? beats_before : beats_before + 4'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_packet <= 1'b0;
      packet_accept <= 1'b0;
      packet_beats <= 4'd0;
      packet_bytes <= 8'd0;
      packet_oversize <= 1'b0;
      packet_axc <= 4'd0;
    end else begin
      in_packet <= in_packet_next;
      packet_accept <= packet_accept_next;
      packet_beats <= packet_beats_next;
      if (dl_valid) begin
        packet_bytes <= bytes_total;
        packet_oversize <= oversize_total;
        packet_axc <= axc_now;
      end
    end
  end

  assign dl_idle = !in_packet && !dl_valid;

  // second look at the lead at the last beat
  // A packet without gaps at the lower bound of 5 frames ends by cycle 6 of frame first - 4. One
  // whose gaps on s_axis make it end later is dropped as late, because the writer starts only
  // after the last beat and could then meet playout on the packet's first words.
  logic signed [7:0] check_lead;
  logic signed [7:0] s1_lead;
  logic signed [7:0] packet_lead;
  logic [6:0]        lt_slot_last;
  logic [5:0]        packet_steps;
  logic              slot_step;
  logic signed [8:0] end_lead;
  logic              end_late;

  assign check_lead = check_frames + offset_eff[dl_axc];
  assign slot_step = lt_slot != lt_slot_last;
  assign end_lead = 9'(s1_first ? s1_lead : packet_lead) - 9'(packet_steps) - 9'(slot_step);
  assign end_late = dl_valid && dl_last && !first_beat && packet_accept
                 && ((end_lead < 9'sd4) || ((end_lead == 9'sd4) && (lt_time[4:0] > 5'd6)));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_lead <= 8'sd0;
      lt_slot_last <= 7'd0;
      packet_steps <= 6'd0;
    end else begin
      lt_slot_last <= lt_slot;
      if (s1_first) begin
        packet_lead <= s1_lead;
      end
      if (first_beat) begin
        packet_steps <= 6'd0;
      end else if (slot_step && (packet_steps != 6'd63)) begin
        packet_steps <= packet_steps + 6'd1;
      end
    end
  end

  // decision stage
  logic               s1_check;
  logic               s1_store;
  logic               s1_first;
  logic               s1_last;
  logic               s1_late;
  logic               s1_end_late;
  logic               s1_early;
  logic [3:0]         s1_axc;
  logic signed [7:0]  s1_frames;
  logic signed [7:0]  s1_slot_base;
  logic [7:0]         s1_bytes;
  logic [3:0]         s1_beats;
  logic               s1_oversize;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_check <= 1'b0;
      s1_store <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_late <= 1'b0;
      s1_end_late <= 1'b0;
      s1_lead <= 8'sd0;
      s1_early <= 1'b0;
      s1_axc <= 4'd0;
      s1_frames <= 8'sd0;
      s1_slot_base <= 8'sd0;
      s1_bytes <= 8'd0;
      s1_beats <= 4'd0;
      s1_oversize <= 1'b0;
    end else begin
      s1_check <= first_beat;
      s1_store <= beat_store;
      s1_first <= first_beat && check_accept;
      s1_last <= dl_valid && dl_last && beat_accept;
      s1_late <= (first_beat && check_late) || end_late;
      s1_end_late <= end_late;
      s1_lead <= check_lead;
      s1_early <= first_beat && !check_accept && !check_late;
      s1_axc <= axc_now;
      s1_frames <= check_frames;
      s1_slot_base <= slot_base;
      s1_bytes <= bytes_total;
      s1_beats <= packet_beats_next;
      s1_oversize <= oversize_total;
    end
  end

  assign ev_drop_late = s1_late;
  assign ev_drop_early = s1_early;
  assign ev_drop_axc = s1_axc;

  // staging FIFO, 16 beats of 128 bits
  logic [127:0] fifo [16];
  logic [4:0]   write_ptr;
  logic [4:0]   read_ptr;
  logic [4:0]   write_ptr_next;
  logic [4:0]   read_ptr_next;
  logic         beat_write;

  assign write_ptr_next = write_ptr + 5'(s1_store);
  assign read_ptr_next = release_valid ? release_ptr : read_ptr;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
    end
  end

  // write every beat of a packet at the next free entry
  // The decision of the previous beat only moves the address, so that the check stays off the
  // data enables. A beat that is dropped is overwritten by the next one, and the ready logic has
  // counted it as stored.
  assign beat_write = dl_valid && (beats_before < 4'(MAX_BEATS));

  always_ff @(posedge clk_core) begin
    if (beat_write) begin
      fifo[write_ptr_next[3:0]] <= dl_data;
    end
  end

  // read one even and one odd 64-bit chunk for the writer
  assign chunk_even = fifo[read_beat_even][63:0];
  assign chunk_odd = fifo[read_beat_odd][127:64];

  // first slot of an accepted packet
  logic signed [8:0] slot_sum;
  logic [6:0]        slot_first;

  assign slot_sum = 9'(s1_slot_base) + 9'(s1_frames);

  always_comb begin
    if (slot_sum >= 9'sd68) begin
      slot_first = 7'(slot_sum - 9'sd68);
    end else if (slot_sum < 9'sd0) begin
      slot_first = 7'(slot_sum + 9'sd68);
    end else begin
      slot_first = slot_sum[6:0];
    end
  end

  // length check, one cycle after the last beat
  logic       s2_push;
  logic [3:0] s2_beats;
  logic       s2_len_ok;
  logic       s2_end_late;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_push <= 1'b0;
      s2_beats <= 4'd0;
      s2_len_ok <= 1'b0;
      s2_end_late <= 1'b0;
    end else begin
      s2_push <= s1_last;
      if (s1_last) begin
        s2_beats <= s1_beats;
        s2_len_ok <= !s1_oversize && (s1_bytes == {1'b0, width_table[s1_axc], 1'b0});
        s2_end_late <= s1_end_late;
      end
    end
  end

  // a packet dropped as late at its last beat is not also counted as a length error
  assign ev_len_err = s2_push && !s2_len_ok && !s2_end_late;

  // packet queue
  // An entry opens at the first beat, so that the writer can prepare the packet while its
  // beats arrive, and is done once the length check has run at the last beat.
  logic [3:0] queue_axc [QUEUE_DEPTH];
  logic [6:0] queue_first [QUEUE_DEPTH];
  logic [4:0] queue_base [QUEUE_DEPTH];
  logic [3:0] queue_beats [QUEUE_DEPTH];
  logic       queue_len_ok [QUEUE_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_done;
  logic [3:0] queue_read;
  logic [3:0] queue_write_next;
  logic [3:0] queue_read_next;

  assign queue_write_next = queue_write + 4'(s1_first);
  assign queue_read_next = queue_read + 4'(head_pop);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= 4'd0;
      queue_done <= 4'd0;
      queue_read <= 4'd0;
    end else begin
      queue_write <= queue_write_next;
      queue_done <= queue_done + 4'(s2_push);
      queue_read <= queue_read_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s1_first) begin
      queue_axc[queue_write[2:0]] <= s1_axc;
      queue_first[queue_write[2:0]] <= slot_first;
      queue_base[queue_write[2:0]] <= write_ptr;
    end
    if (s2_push) begin
      queue_beats[queue_done[2:0]] <= s2_beats;
      queue_len_ok[queue_done[2:0]] <= s2_len_ok && !s2_end_late;
    end
  end

  assign head_valid = queue_write != queue_read;
  assign head_done = queue_done != queue_read;
  assign head_axc = queue_axc[queue_read[2:0]];
  assign head_first = queue_first[queue_read[2:0]];
  assign head_base = queue_base[queue_read[2:0]];
  assign head_beats = queue_beats[queue_read[2:0]];
  assign head_len_ok = queue_len_ok[queue_read[2:0]];

  // ready when a whole maximal packet fits beside the beats already promised
  // Every arriving beat is counted as stored, so that the decision stays off this path.
  logic [5:0] beats_promised;
  logic [3:0] packets_promised;

  assign beats_promised = 6'(5'(write_ptr_next - read_ptr_next)) + 6'(dl_valid)
                        + (in_packet_next ? 6'(4'(MAX_BEATS) - packet_beats_next) : 6'd0);
  assign packets_promised = (queue_write_next - queue_read_next) + 4'(s1_last)
                          + 4'(dl_valid && dl_last) + 4'(in_packet_next);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_ready <= 1'b0;
    end else begin
      dl_ready <= (beats_promised <= 6'(16 - MAX_BEATS))
               && (packets_promised <= 4'(QUEUE_DEPTH - 1));
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // check the queue order
  a_queue_order: assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
    4'(queue_done - queue_read) <= 4'(queue_write - queue_read))
    else $error("downlink packet done before it was opened");

  a_queue_room: assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
    4'(queue_write - queue_read) <= 4'(QUEUE_DEPTH))
    else $error("downlink packet queue overflow");

  // check the decision latency
  a_check_one_cycle: assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
    s1_check |-> (2'(s1_late) + 2'(s1_early) + 2'(s1_first) == 2'd1))
    else $error("presentation-time decision missing one cycle after the first beat");

endmodule
