// Uplink packetizer

module top_packetizer (
  input  logic         clk,
  input  logic         rst_n,

  // lane uplink streams
  input  logic [3:0]   ul_valid,
  output logic [3:0]   ul_ready,
  input  logic [511:0] ul_data,
  input  logic [63:0]  ul_keep,
  input  logic [3:0]   ul_last,
  input  logic [3:0]   ul_first,
  input  logic [15:0]  ul_axc,
  input  logic [95:0]  ul_time,
  input  logic [3:0]   lane_running,

  // header configuration
  input  logic [47:0]  src_mac,
  input  logic [7:0]   roe_subtype,
  input  logic         vlan_en,
  input  logic [15:0]  vlan_tci,

  // flow context port
  output logic         ctx_req,
  output logic         ctx_write,
  output logic [7:0]   ctx_addr,
  output logic [63:0]  ctx_wdata,
  output logic         ctx_busy,
  input  logic         ctx_gnt,
  input  logic         ctx_rvalid,
  input  logic [63:0]  ctx_rdata,
  input  logic         ctx_reg_waiting,

  // fabric output
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // counter events
  output logic         ev_ul_packet,
  output logic         ev_ul_discard
);

  localparam int BEAT_DEPTH = 8;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_WRITE
  } fetch_state_t;

  // pick a lane and update its flow context

  fetch_state_t fetch_state;
  logic [3:0]   claimed;
  logic [3:0]   claim_lost;
  logic [3:0]   lane_alive;
  logic [3:0]   release_now;
  logic [3:0]   release_delayed;
  logic [1:0]   last_pick;
  logic [3:0]   candidate;
  logic         pick_found;
  logic [1:0]   pick_lane;
  logic         pick_enable;
  logic         pick;
  logic [1:0]   fetch_lane;
  logic [3:0]   fetch_axc;
  logic [23:0]  fetch_time;
  logic         fetch_push;

  logic         queue_pop;
  logic [78:0]  queue_head;
  logic         queue_valid;
  logic [1:0]   queue_count;
  logic [1:0]   queue_lane;
  logic [3:0]   queue_axc;
  logic [23:0]  queue_time;
  logic         queue_discard;
  logic [47:0]  queue_mac;

  assign candidate = ul_valid & lane_running & ~claimed;

  // pick round robin, from the lane after the last one
  always_comb begin
    pick_found = 1'b0;
    pick_lane  = last_pick;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && candidate[last_pick + 2'(step)]) begin
        pick_found = 1'b1;
        pick_lane  = last_pick + 2'(step);
      end
    end
  end

  // A pending register access gets the next gap between read-modify-writes,
  // otherwise a fully loaded packetizer would hold it off for good
  assign pick_enable = !ctx_reg_waiting &&
                       (((fetch_state == FETCH_IDLE) && (queue_count != 2'd2)) ||
                        ((fetch_state == FETCH_WRITE) && ctx_gnt && (queue_count == 2'd0)));
  assign pick = pick_enable && pick_found;

  assign fetch_push = ((fetch_state == FETCH_WAIT) && ctx_rvalid && !ctx_rdata[56]) ||
                      ((fetch_state == FETCH_WRITE) && ctx_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_IDLE;
      last_pick     <= 2'd3;
      ctx_req       <= 1'b0;
      ctx_write     <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_READ: begin
          if (ctx_gnt) begin
            ctx_req     <= 1'b0;
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (ctx_rvalid) begin
            if (ctx_rdata[56]) begin
              ctx_req     <= 1'b1;
              ctx_write   <= 1'b1;
              fetch_state <= FETCH_WRITE;
            end else begin
              fetch_state <= FETCH_IDLE;
            end
          end
        end
        FETCH_WRITE: begin
          if (ctx_gnt) begin
            ctx_req     <= 1'b0;
            fetch_state <= FETCH_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (pick) begin
        last_pick   <= pick_lane;
        ctx_req     <= 1'b1;
        ctx_write   <= 1'b0;
        fetch_state <= FETCH_READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      fetch_lane <= pick_lane;
      fetch_axc  <= ul_axc[4*pick_lane +: 4];
      fetch_time <= ul_time[24*pick_lane +: 24];
    end
    if ((fetch_state == FETCH_WAIT) && ctx_rvalid) begin
      ctx_wdata <= {ctx_rdata[63:56], ctx_rdata[55:48] + 8'd1, ctx_rdata[47:0]};
    end
  end

  assign ctx_addr = {2'b00, fetch_lane, fetch_axc};
  assign ctx_busy = (fetch_state != FETCH_IDLE);

  // Claim a lane from its pick until two cycles after its last beat, so a
  // stale ul_valid never starts a second fetch of the same packet. A lane
  // that stops while claimed has dropped the packet, so its claim is lost
  // even if it runs again before the intake comes to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed         <= '0;
      claim_lost      <= '0;
      release_delayed <= '0;
    end else begin
      release_delayed <= release_now;
      claimed         <= (claimed & ~release_delayed) | (pick ? (4'b0001 << pick_lane) : 4'b0000);
      claim_lost      <= (claim_lost | ~lane_running) & claimed & ~release_now & ~release_delayed;
    end
  end

  assign lane_alive = lane_running & ~claim_lost;

  // Hold fetched contexts until the intake is free. A context pushed from
  // the read itself belongs to a flow whose uplink is disabled.
  top_fifo #(
    .WIDTH      (79),
    .DEPTH      (2),
    .INDEX_BITS (1),
    .COUNT_BITS (2)
  ) u_context_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (fetch_push),
    .push_data  ({fetch_lane, fetch_axc, fetch_time, (fetch_state == FETCH_WAIT), ctx_wdata[47:0]}),
    .pop        (queue_pop),
    .head       (queue_head),
    .head_valid (queue_valid),
    .count      (queue_count)
  );

  assign {queue_lane, queue_axc, queue_time, queue_discard, queue_mac} = queue_head;

  // take one lane packet at a time

  logic         intake_active;
  logic         intake_discard;
  logic [1:0]   intake_lane;
  logic [47:0]  intake_mac;
  logic [7:0]   intake_flow;
  logic [23:0]  intake_time;
  logic         intake_first;
  logic         intake_start;
  logic         intake_abandon;
  logic         intake_cancel;
  logic [1:0]   meta_reserved;
  logic         meta_release;
  logic         fire;
  logic         fire_last;
  logic         active_next;
  logic [1:0]   lane_next;
  logic         discard_next;
  logic [3:0]   beats_used;
  logic [3:0]   beats_used_next;
  logic         beat_pop;
  logic [127:0] lane_data;
  logic [15:0]  lane_keep;
  logic [127:0] lane_mask;

  assign intake_start   = !intake_active && queue_valid && lane_alive[queue_lane] &&
                          (queue_discard || (meta_reserved != 2'd2));
  assign intake_abandon = !intake_active && queue_valid && !lane_alive[queue_lane];
  assign queue_pop      = intake_start || intake_abandon;

  assign fire      = intake_active && ul_valid[intake_lane] && ul_ready[intake_lane];
  assign fire_last = fire && ul_last[intake_lane];

  // Give up a lane stopped before its first beat was taken, because the
  // lane then treats its stream as idle and never sends the packet
  assign intake_cancel = intake_active && intake_first && !fire && !lane_alive[intake_lane];

  assign release_now = ((fire_last || intake_cancel) ? (4'b0001 << intake_lane) : 4'b0000) |
                       (intake_abandon ? (4'b0001 << queue_lane) : 4'b0000);

  // Count beats accepted from the lane but not yet sent, so ul_ready never
  // admits more than the beat FIFO holds whatever the lane's ready latency
  assign beats_used_next = beats_used + 4'(fire && !intake_discard) - 4'(beat_pop);
  assign active_next     = intake_start || (intake_active && !fire_last && !intake_cancel);
  assign lane_next       = intake_start ? queue_lane : intake_lane;
  assign discard_next    = intake_start ? queue_discard : intake_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_active  <= 1'b0;
      intake_discard <= 1'b0;
      intake_lane    <= '0;
      intake_first   <= 1'b0;
      beats_used     <= '0;
      ul_ready       <= '0;
      meta_reserved  <= '0;
    end else begin
      intake_active  <= active_next;
      intake_lane    <= lane_next;
      intake_discard <= discard_next;
      beats_used     <= beats_used_next;
      if (intake_start) begin
        intake_first <= 1'b1;
      end else if (fire) begin
        intake_first <= 1'b0;
      end
      if (active_next && (discard_next || (beats_used_next < 4'(BEAT_DEPTH)))) begin
        ul_ready <= 4'b0001 << lane_next;
      end else begin
        ul_ready <= 4'b0000;
      end
      meta_reserved <= meta_reserved + 2'(intake_start && !queue_discard)
                                     - 2'(meta_release)
                                     - 2'(intake_cancel && !intake_discard);
    end
  end

  always_ff @(posedge clk) begin
    if (intake_start) begin
      intake_mac  <= queue_mac;
      intake_flow <= {2'b00, queue_lane, queue_axc};
      intake_time <= queue_time;
    end
  end

  assign ev_ul_discard = fire_last && intake_discard;

  // select the lane beat and clear bytes outside tkeep
  assign lane_data = ul_data[128*intake_lane +: 128];
  assign lane_keep = ul_keep[16*intake_lane +: 16];

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      lane_mask[8*byte_index +: 8] = {8{lane_keep[byte_index]}};
    end
  end

  // store beats and packet descriptors

  logic         in_valid;
  logic         in_last;
  logic [1:0]   in_lane;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic [2:0]   in_beat;
  logic [4:0]   in_bytes;
  logic [7:0]   in_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_beat  <= '0;
    end else begin
      in_valid <= fire && !intake_discard;
      if (in_valid) begin
        in_beat <= in_last ? 3'd0 : in_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_data & lane_mask;
    in_keep <= lane_keep;
    in_last <= ul_last[intake_lane];
    in_lane <= intake_lane;
  end

  // count bytes of the last beat
  always_comb begin
    in_bytes = 5'd0;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (in_keep[byte_index]) begin
        in_bytes = 5'(byte_index + 1);
      end
    end
  end

  assign in_length = {1'b0, in_beat, 4'b0000} + {3'b000, in_bytes};

  logic [130:0] beat_head;
  logic         beat_valid;
  logic [3:0]   beat_count;
  logic         beat_last;
  logic [1:0]   beat_lane;
  logic [127:0] beat_data;

  top_fifo #(
    .WIDTH      (131),
    .DEPTH      (BEAT_DEPTH),
    .INDEX_BITS (3),
    .COUNT_BITS (4)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  ({in_lane, in_last, in_data}),
    .pop        (beat_pop),
    .head       (beat_head),
    .head_valid (beat_valid),
    .count      (beat_count)
  );

  assign {beat_lane, beat_last, beat_data} = beat_head;

  logic [89:0] meta_head;
  logic        meta_valid;
  logic [1:0]  meta_count;
  logic [1:0]  meta_lane;
  logic [47:0] meta_mac;
  logic [7:0]  meta_flow;
  logic [23:0] meta_time;
  logic [7:0]  meta_length;

  // queue a descriptor once the packet's last beat is in the FIFO
  top_fifo #(
    .WIDTH      (90),
    .DEPTH      (2),
    .INDEX_BITS (1),
    .COUNT_BITS (2)
  ) u_meta_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid && in_last),
    .push_data  ({in_lane, intake_mac, intake_flow, intake_time, in_length}),
    .pop        (meta_release),
    .head       (meta_head),
    .head_valid (meta_valid),
    .count      (meta_count)
  );

  assign {meta_lane, meta_mac, meta_flow, meta_time, meta_length} = meta_head;

  // build the header and shift the payload

  logic         out_active;
  logic [3:0]   out_index;
  logic [3:0]   out_final;
  logic         out_vlan;
  logic [1:0]   out_lane;
  logic [15:0]  out_last_keep;
  logic         lane_done;
  logic [127:48] tail_data;
  logic         shift_valid;
  logic         shift_last;
  logic [15:0]  shift_keep;
  logic [127:0] shift_data;
  logic         slice_ready;
  logic         shift_load;
  logic         produce;
  logic         produce_last;
  logic [127:0] header_first;
  logic [47:0]  header_tail_plain;
  logic [79:0]  header_tail_vlan;
  logic [127:0] beat_plain;
  logic [127:0] beat_vlan;
  logic [7:0]   packet_bytes;
  logic         packet_short;
  logic [3:0]   final_index;
  logic [3:0]   final_bytes;
  logic [15:0]  frame_keep;
  logic [15:0]  final_keep;
  logic [79:0]  head_part;

  assign shift_load = !shift_valid || slice_ready;

  // assemble the first beat
  always_comb begin
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      header_first[8*byte_index +: 8]      = meta_mac[47-8*byte_index -: 8];
      header_first[8*(byte_index+6) +: 8]  = src_mac[47-8*byte_index -: 8];
    end
    if (vlan_en) begin
      header_first[127:96] = {vlan_tci[7:0], vlan_tci[15:8], 8'h00, 8'h81};
    end else begin
      header_first[127:96] = {meta_flow, roe_subtype, 8'h3D, 8'hFC};
    end
  end

  // assemble the header tail
  assign header_tail_plain = {meta_time[7:0], meta_time[15:8], meta_time[23:16], 8'h00,
                              meta_length, 8'h00};
  assign header_tail_vlan  = {meta_time[7:0], meta_time[15:8], meta_time[23:16], 8'h00,
                              meta_length, 8'h00, meta_flow, roe_subtype, 8'h3D, 8'hFC};

  // Shift the payload by the header length mod 16 (6 or 10 bytes). After
  // the lane's last beat only the held tail is left.
  assign head_part = lane_done ? 80'd0 : beat_data[79:0];

  assign beat_plain = {head_part[79:0],
                       (out_index == 4'd1) ? header_tail_plain : tail_data[127:80]};
  assign beat_vlan  = {head_part[47:0],
                       (out_index == 4'd1) ? header_tail_vlan : tail_data[127:48]};

  // size the packet and its last beat
  assign packet_bytes = meta_length + (vlan_en ? 8'd26 : 8'd22);
  assign final_bytes  = packet_bytes[3:0];

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      frame_keep[byte_index] = (final_bytes == 4'd0) || (4'(byte_index) < final_bytes);
    end
  end

  // Pad a packet below the Ethernet minimum to 60 bytes, 12 in the last of 4 beats. The shifter
  // sends zeros after the lane's last beat, and 54 to 59 bytes also take 4 beats.
  assign packet_short = meta_length < (vlan_en ? 8'd34 : 8'd38);
  assign final_index  = packet_short ? 4'd3 : 4'((packet_bytes - 8'd1) >> 4);
  assign final_keep   = packet_short ? 16'h0FFF : frame_keep;

  assign produce      = shift_load && (out_active || meta_valid);
  assign produce_last = shift_load && out_active && (out_index == out_final);
  assign beat_pop     = shift_load && out_active && ((out_index == 4'd1) || !lane_done);
  assign meta_release = shift_load && out_active && (out_index == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active  <= 1'b0;
      out_index   <= '0;
      lane_done   <= 1'b0;
      shift_valid <= 1'b0;
    end else if (shift_load) begin
      shift_valid <= produce;
      if (out_active) begin
        out_index <= out_index + 4'd1;
        if (out_index == out_final) begin
          out_active <= 1'b0;
        end
        if (beat_pop && beat_last) begin
          lane_done <= 1'b1;
        end
      end else if (meta_valid) begin
        out_active <= 1'b1;
        out_index  <= 4'd1;
        lane_done  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_load) begin
      if (out_active) begin
        shift_data <= out_vlan ? beat_vlan : beat_plain;
        shift_keep <= (out_index == out_final) ? out_last_keep : 16'hFFFF;
        shift_last <= (out_index == out_final);
      end else begin
        shift_data    <= header_first;
        shift_keep    <= 16'hFFFF;
        shift_last    <= 1'b0;
        out_vlan      <= vlan_en;
        out_final     <= final_index;
        out_last_keep <= final_keep;
        out_lane      <= meta_lane;
      end
    end
    if (beat_pop) begin
      tail_data <= beat_data[127:48];
    end
  end

  assign ev_ul_packet = produce_last;

  // register the fabric output at the pins

  logic [144:0] slice_out;

  top_axis_slice #(
    .WIDTH (145)
  ) u_output_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (shift_valid),
    .in_ready  (slice_ready),
    .in_data   ({shift_last, shift_keep, shift_data}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (slice_out)
  );

  assign {m_axis_tlast, m_axis_tkeep, m_axis_tdata} = slice_out;

  // check the stream rules

  logic m_in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_in_packet <= 1'b0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      m_in_packet <= !m_axis_tlast;
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    m_in_packet |-> m_axis_tvalid)
    else $error("m_axis tvalid fell inside a packet");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    shift_valid && !slice_ready && out_active |=> shift_valid)
    else $error("shifter idle inside a packet");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    beat_pop |-> beat_valid && (beat_lane == out_lane))
    else $error("packet beat taken from another lane or missing");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    shift_load && out_active && (out_index == out_final) |-> lane_done || (beat_pop && beat_last))
    else $error("packet ended before its last lane beat");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    beat_pop && beat_last |-> (out_index == out_final) || (out_index + 4'd1 == out_final))
    else $error("lane beats do not match the packet length");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    (beat_count <= beats_used) && (meta_count <= meta_reserved))
    else $error("beat or descriptor count above its reservation");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    $onehot0(ul_ready))
    else $error("ul_ready raised for two lanes");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    fire |-> (ul_first[intake_lane] == intake_first))
    else $error("ul_first does not mark the first beat");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    (claim_lost & ~claimed) == 4'b0000)
    else $error("claim lost on a lane that is not claimed");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    fire && !fire_last |=> ul_valid[intake_lane])
    else $error("lane dropped ul_valid inside a packet");

endmodule
