// Uplink packet reader

module lane_ul_reader #(
  parameter int NUM_AXC = 16
) (
  input  logic                 clk_core,
  input  logic                 link_rst_n,
  input  logic                 core_rst_n,
  input  logic [5:0]           frame_gray,
  input  logic [NUM_AXC*6-1:0] cfg_width,
  input  logic [NUM_AXC*9-1:0] cfg_rx_base,
  input  logic [23:0]          lt_time,
  output logic                 buf_men,
  output logic [8:0]           buf_addr,
  input  logic [31:0]          buf_dout,
  output logic                 ul_valid,
  input  logic                 ul_ready,
  output logic [127:0]         ul_data,
  output logic [15:0]          ul_keep,
  output logic                 ul_last,
  output logic                 ul_first,
  output logic [3:0]           ul_axc,
  output logic [23:0]          ul_time,
  output logic                 ul_idle,
  output logic                 ev_ul_overrun
);

  localparam int INDEX_BITS = (NUM_AXC > 1) ? $clog2(NUM_AXC) : 1;

  typedef logic [INDEX_BITS-1:0] axc_index_t;

  // frame count crossing, one synchronizer per Gray bit
  logic [5:0] gray_synced;

  for (genvar b = 0; b < 6; b++) begin : g_frame_sync
    fhg_sync u_sync (
      .clk   (clk_core),
      .rst_n (link_rst_n),
      .d     (frame_gray[b]),
      .q     (gray_synced[b])
    );
  end

  // decode the count and note the time each packet completes
  logic [5:0]  frame_decoded;
  logic [5:0]  frames_seen;
  logic [23:0] capture_time [2];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      frame_decoded[b] = ^(gray_synced >> b);
    end
  end

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      frames_seen <= 6'd0;
    end else begin
      frames_seen <= frame_decoded;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_decoded[5:4] != frames_seen[5:4]) begin
      capture_time[~frame_decoded[4]] <= lt_time;
    end
  end

  // reader position and packet state
  logic [1:0] read_packet;
  axc_index_t read_axc;
  logic [5:0] frame_lag;
  logic       packet_complete;
  logic       packet_lost;

  // Give a packet up once 31 frames from its start are seen. Its half of the region is
  // overwritten from frame 32 on, and the count seen here can trail the writer by a frame.
  assign frame_lag       = frames_seen - {read_packet, 4'd0};
  assign packet_complete = (frame_lag >= 6'd16);
  assign packet_lost     = (frame_lag >= 6'd31);

  // selected container
  logic [4:0] select_words;
  logic [8:0] select_base;

  assign select_words = cfg_width[6*read_axc+1 +: 5];
  assign select_base  = cfg_rx_base[9*read_axc +: 9] + (read_packet[0] ? 9'(select_words) : 9'd0);

  // offer side state seen by the fill
  logic       offer_pending;
  logic [2:0] out_index;
  logic [2:0] out_last_index;

  // fill state
  typedef enum logic [1:0] {
    SELECT = 2'd0,
    FILL   = 2'd1,
    DRAIN  = 2'd2
  } reader_state_t;

  reader_state_t state;
  logic [8:0]    fill_address;
  logic [4:0]    fill_words;
  logic [4:0]    issue_count;
  axc_index_t    fill_axc;
  logic [23:0]   fill_time;
  logic          issue;
  logic          issue_beat_free;
  logic          advance;
  logic          fill_done;
  logic          fill_failed;
  logic          overrun_found;

  // read pipeline tags, aligned with the buffer address, the read and the data flop
  logic        tag_a_valid;
  logic [4:0]  tag_a_word;
  logic        tag_a_last;
  logic        tag_b_valid;
  logic [4:0]  tag_b_word;
  logic        tag_b_last;
  logic        tag_c_valid;
  logic [4:0]  tag_c_word;
  logic        tag_c_last;
  logic [31:0] read_data;

  assign issue_beat_free = !ul_valid || (issue_count[4:2] <= out_index) || (issue_count[4:2] > out_last_index);
  assign issue           = (state == FILL) && !packet_lost && (issue_count != fill_words) && issue_beat_free;
  assign fill_failed     = ((state == FILL) || (state == DRAIN)) && packet_lost && !fill_done;

  always_comb begin
    advance = 1'b0;
    if (state == SELECT) begin
      advance = packet_complete && ((select_words == 5'd0) || packet_lost);
    end else begin
      advance = fill_done || fill_failed;
    end
  end

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state         <= SELECT;
      read_packet   <= 2'd0;
      read_axc      <= '0;
      issue_count   <= 5'd0;
      fill_done     <= 1'b0;
      overrun_found <= 1'b0;
    end else begin
      // pick the next container of a complete packet
      if (state == SELECT) begin
        if (packet_complete && (select_words != 5'd0) && !packet_lost && !offer_pending) begin
          state       <= FILL;
          issue_count <= 5'd0;
        end
      end

      // issue one read a cycle into free staging beats
      if (issue) begin
        issue_count <= issue_count + 5'd1;
        if (issue_count + 5'd1 == fill_words) begin
          state <= DRAIN;
        end
      end

      // move on once the packet is staged or the writer has reached it
      if (fill_failed || fill_done) begin
        state <= SELECT;
      end

      // Hand a packet over from a flop, a cycle after its last word is written. A link reset at
      // the write's edge then clears the handover as well, and one at the handover's edge finds
      // the write done.
      fill_done <= (state == DRAIN) && tag_c_valid && tag_c_last && !packet_lost;

      // note a packet given up
      overrun_found <= ((state == SELECT) && packet_complete && (select_words != 5'd0) && packet_lost) ||
                       fill_failed;

      if (advance) begin
        read_axc <= read_axc + 1'b1;
        if (read_axc == axc_index_t'(NUM_AXC-1)) begin
          read_axc    <= '0;
          read_packet <= read_packet + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if ((state == SELECT) && !offer_pending) begin
      fill_address <= select_base;
      fill_words   <= select_words;
      fill_axc     <= read_axc;
      fill_time    <= capture_time[read_packet[0]];
    end else if (issue) begin
      fill_address <= fill_address + 9'd1;
    end
  end

  // drive the buffer read port from flops
  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      buf_men     <= 1'b0;
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      tag_c_valid <= 1'b0;
    end else begin
      buf_men     <= issue;
      tag_a_valid <= issue;
      tag_b_valid <= tag_a_valid && !fill_failed;
      tag_c_valid <= tag_b_valid && !fill_failed;
    end
  end

  always_ff @(posedge clk_core) begin
    buf_addr   <= fill_address;
    tag_a_word <= issue_count;
    tag_a_last <= (issue_count + 5'd1 == fill_words);
    tag_b_word <= tag_a_word;
    tag_b_last <= tag_a_last;
    tag_c_word <= tag_b_word;
    tag_c_last <= tag_b_last;
    read_data  <= buf_dout;
  end

  // staging buffer, one packet of up to eight beats of four words
  // Each word is its own array element. A write through a variable part-select becomes a shift
  // by a negative amount in a flattened netlist, and some simulators then drop the sign.
  logic [31:0] staging [8][4];

  always_ff @(posedge clk_core) begin
    if (tag_c_valid) begin
      staging[tag_c_word[4:2]][tag_c_word[1:0]] <= read_data;
    end
  end

  // hand a wholly staged packet to the offer side
  logic [2:0]  fill_last_index;
  logic [2:0]  last_beat_words;
  logic [15:0] fill_keep_last;

  assign fill_last_index = 3'((fill_words - 5'd1) >> 2);
  assign last_beat_words = 3'(fill_words - {fill_last_index, 2'd0});
  assign fill_keep_last  = {{4{last_beat_words >= 3'd4}}, {4{last_beat_words >= 3'd3}},
                            {4{last_beat_words >= 3'd2}}, 4'hF};

  logic [2:0]  pending_last_index;
  logic [15:0] pending_keep_last;
  axc_index_t  pending_axc;
  logic [23:0] pending_time;

  // Follow the fill while nothing is pending, so that these load from flops outside the link
  // reset and hold once offer_pending is set
  always_ff @(posedge clk_core) begin
    if (!offer_pending) begin
      pending_last_index <= fill_last_index;
      pending_keep_last  <= fill_keep_last;
      pending_axc        <= fill_axc;
      pending_time       <= fill_time;
    end
  end

  // offer stage: the ul outputs are the lane edge flops
  // ul_ready feeds only the load enables of these flops. A flopped ready would arrive a cycle
  // late and the stream could no longer move one beat a cycle.
  logic         beat_load;
  logic         beat_next;
  logic [2:0]   beat_select;
  logic [15:0]  out_keep_last;
  logic         packet_started;

  assign beat_load   = !ul_valid || ul_ready;
  assign beat_next   = ul_valid && !ul_last;
  assign beat_select = beat_next ? out_index + 3'd1 : 3'd0;

  // Only offer_pending and ev_ul_overrun load from the fill, each from one flop of it. The link
  // reset can clear that flop in mid-cycle, and the single flop that loads from it then settles
  // to one value, whichever.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_ul_overrun <= 1'b0;
    end else begin
      ev_ul_overrun <= overrun_found;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_pending  <= 1'b0;
      ul_valid       <= 1'b0;
      ul_first       <= 1'b0;
      ul_last        <= 1'b0;
      out_index      <= 3'd0;
      out_last_index <= 3'd0;
      packet_started <= 1'b0;
    end else begin
      if (fill_done) begin
        offer_pending <= 1'b1;
      end
      if (ul_valid && ul_ready) begin
        packet_started <= !ul_last;
      end
      if (beat_load) begin
        if (beat_next) begin
          out_index <= out_index + 3'd1;
          ul_first  <= 1'b0;
          ul_last   <= (out_index + 3'd1 == out_last_index);
        end else if (offer_pending) begin
          offer_pending  <= 1'b0;
          ul_valid       <= 1'b1;
          ul_first       <= 1'b1;
          ul_last        <= (pending_last_index == 3'd0);
          out_index      <= 3'd0;
          out_last_index <= pending_last_index;
        end else begin
          ul_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      ul_data <= {staging[beat_select][3], staging[beat_select][2],
                  staging[beat_select][1], staging[beat_select][0]};
      if (beat_next) begin
        ul_keep <= (out_index + 3'd1 == out_last_index) ? out_keep_last : 16'hFFFF;
      end else begin
        ul_keep       <= (pending_last_index == 3'd0) ? pending_keep_last : 16'hFFFF;
        ul_axc        <= 4'(pending_axc);
        ul_time       <= pending_time;
        out_keep_last <= pending_keep_last;
      end
    end
  end

  assign ul_idle = !packet_started;

  // a packet is offered only once all its words are staged
  logic [4:0] words_staged;

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      words_staged <= 5'd0;
    end else if (state == SELECT) begin
      words_staged <= 5'd0;
    end else if (tag_c_valid) begin
      words_staged <= words_staged + 5'd1;
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  property handoff_needs_whole_packet;
    @(posedge clk_core) disable iff (!link_rst_n) $past(1'b1) |->
      fill_done |-> (words_staged == fill_words);
  endproperty
  assert property (handoff_needs_whole_packet);

  property valid_rises_from_pending;
    @(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
      $rose(ul_valid) |-> $past(offer_pending);
  endproperty
  assert property (valid_rises_from_pending);

  // a started packet keeps valid until its last beat
  property started_packet_stays_valid;
    @(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
      packet_started |-> ul_valid;
  endproperty
  assert property (started_packet_stays_valid);

  // the fill writes only beats that the offer side has finished with
  property fill_writes_free_beats;
    @(posedge clk_core) disable iff (!link_rst_n) $past(1'b1) |->
      tag_c_valid |-> !ul_valid || (tag_c_word[4:2] <= out_index) || (tag_c_word[4:2] > out_last_index);
  endproperty
  assert property (fill_writes_free_beats);

endmodule
