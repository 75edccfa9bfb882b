// Downlink depacketizer

module top_depacketizer (
  input  logic         clk,
  input  logic         rst_n,

  // fabric input
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // configuration
  input  logic [7:0]   roe_subtype,

  // flow context lookup
  output logic         ctx_req,
  output logic [7:0]   ctx_addr,
  input  logic         ctx_rvalid,
  input  logic [63:57] ctx_rdata,

  // lane downlink streams, data shared by the four lanes
  input  logic [3:0]   lane_running,
  input  logic [3:0]   dl_ready,
  output logic [3:0]   dl_valid,
  output logic [127:0] dl_data,
  output logic [15:0]  dl_keep,
  output logic         dl_last,
  output logic [3:0]   dl_axc,
  output logic [23:0]  dl_time,

  // counter events
  output logic         ev_dl_packet,
  output logic         ev_dl_discard
);

  localparam int          BEAT_DEPTH  = 6;
  localparam int          OPEN_LIMIT  = 4;
  localparam logic [2:0]  READY_QUIET = 3'd5;

  // register the fabric input at the pins

  logic         in_valid;
  logic         in_ready;
  logic [144:0] in_beat;
  logic         in_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  in_keep;
  logic [127:0] in_data;
  /* verilator lint_on UNUSEDSIGNAL */

  top_axis_slice #(
    .WIDTH (145)
  ) u_input_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (in_valid),
    .out_ready (in_ready),
    .out_data  (in_beat)
  );

  assign {in_last, in_keep, in_data} = in_beat;

  // parse headers and look up flows

  logic [1:0]  parse_index;
  logic        accept;
  logic        parse_event;
  logic [2:0]  open_packets;
  logic        packet_done;
  logic [3:0]  fifo_count;
  logic        first_plain;
  logic        first_tagged;
  logic [7:0]  first_subtype;
  logic [7:0]  first_flow;
  logic        tag_inner_ok;
  logic        type_ok;
  logic [7:0]  parsed_subtype;
  logic [7:0]  parsed_flow;
  logic [23:0] parsed_time;
  logic        payload_present;
  logic        parse_ok;

  // Hold a packet's first beat while four packets are open, so that the
  // decision FIFO always has room
  assign in_ready = (fifo_count < 4'(BEAT_DEPTH)) &&
                    !((parse_index == 2'd0) && (open_packets == 3'(OPEN_LIMIT)));
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_index  <= '0;
      open_packets <= '0;
    end else begin
      if (accept) begin
        if (in_last) begin
          parse_index <= 2'd0;
        end else if (parse_index != 2'd2) begin
          parse_index <= parse_index + 2'd1;
        end
      end
      open_packets <= open_packets + 3'(accept && (parse_index == 2'd0)) - 3'(packet_done);
    end
  end

  // keep the fields of the first beat
  always_ff @(posedge clk) begin
    if (accept && (parse_index == 2'd0)) begin
      first_plain   <= (in_data[103:96] == 8'hFC) && (in_data[111:104] == 8'h3D);
      first_tagged  <= (in_data[103:96] == 8'h81) && (in_data[111:104] == 8'h00);
      first_subtype <= in_data[119:112];
      first_flow    <= in_data[127:120];
    end
  end

  // decode the rest at the second beat, or at a runt's only beat
  assign tag_inner_ok = (in_data[7:0] == 8'hFC) && (in_data[15:8] == 8'h3D);
  assign type_ok      = first_plain || (first_tagged && tag_inner_ok);

  always_comb begin
    if (first_plain) begin
      parsed_subtype  = first_subtype;
      parsed_flow     = first_flow;
      parsed_time     = {in_data[31:24], in_data[39:32], in_data[47:40]};
      payload_present = !in_last || in_keep[6];
    end else begin
      parsed_subtype  = in_data[23:16];
      parsed_flow     = in_data[31:24];
      parsed_time     = {in_data[63:56], in_data[71:64], in_data[79:72]};
      payload_present = !in_last || in_keep[10];
    end
  end

  assign parse_event = accept && ((parse_index == 2'd1) || ((parse_index == 2'd0) && in_last));
  assign parse_ok    = (parse_index == 2'd1) && type_ok &&
                       (parsed_subtype == roe_subtype) && payload_present;

  // Carry each parse result alongside the lookup; the lookup has the port's
  // first priority, so its data returns exactly three cycles after the request
  logic        stage_event [4];
  logic        stage_ok    [4];
  logic        stage_vlan  [4];
  logic [23:0] stage_time  [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        stage_event[stage] <= 1'b0;
      end
    end else begin
      ctx_req        <= parse_event && parse_ok;
      stage_event[0] <= parse_event;
      for (int stage = 1; stage < 4; stage++) begin
        stage_event[stage] <= stage_event[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ctx_addr      <= parsed_flow;
    stage_ok[0]   <= parse_ok;
    stage_vlan[0] <= !first_plain;
    stage_time[0] <= parsed_time;
    for (int stage = 1; stage < 4; stage++) begin
      stage_ok[stage]   <= stage_ok[stage-1];
      stage_vlan[stage] <= stage_vlan[stage-1];
      stage_time[stage] <= stage_time[stage-1];
    end
  end

  // queue beats and per-packet decisions

  logic [144:0] head_beat;
  logic         head_valid;
  logic         head_last;
  logic [15:0]  head_keep;
  logic [127:0] head_data;
  logic         beat_pop;

  top_fifo #(
    .WIDTH      (145),
    .DEPTH      (BEAT_DEPTH),
    .INDEX_BITS (3),
    .COUNT_BITS (4)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept),
    .push_data  (in_beat),
    .pop        (beat_pop),
    .head       (head_beat),
    .head_valid (head_valid),
    .count      (fifo_count)
  );

  assign {head_last, head_keep, head_data} = head_beat;

  logic [31:0] decision;
  logic        decision_valid;
  logic [2:0]  decision_count;
  logic        decision_pop;
  logic        decision_discard;
  logic [1:0]  decision_lane;
  logic [3:0]  decision_axc;
  logic [23:0] decision_time;
  logic        decision_vlan;

  top_fifo #(
    .WIDTH      (32),
    .DEPTH      (OPEN_LIMIT),
    .INDEX_BITS (2),
    .COUNT_BITS (3)
  ) u_decision_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (stage_event[3]),
    .push_data  ({!stage_ok[3] || !ctx_rdata[57], ctx_rdata[59:58], ctx_rdata[63:60],
                  stage_time[3], stage_vlan[3]}),
    .pop        (decision_pop),
    .head       (decision),
    .head_valid (decision_valid),
    .count      (decision_count)
  );

  assign {decision_discard, decision_lane, decision_axc, decision_time, decision_vlan} = decision;

  // steer packets and realign payload

  logic [1:0]   forward_index;
  logic         decision_held;
  logic         held_forward;
  logic [1:0]   held_lane;
  logic [3:0]   held_axc;
  logic [23:0]  held_time;
  logic         held_vlan;
  logic [127:48] tail_data;
  logic [15:6]   tail_keep;
  logic         flush_pending;
  logic [2:0]   quiet [4];
  logic [3:0]   running_q;
  logic [3:0]   ready_q;
  logic         need_decision;
  logic         lane_drop;
  logic         lane_free;
  logic         take_decision;
  logic         stall;
  logic         use_held;
  logic         forward_now;
  logic         vlan_now;
  logic [1:0]   lane_now;
  logic [3:0]   axc_now;
  logic [23:0]  time_now;
  logic         emit;
  logic         emit_last;
  logic         head_extra;
  logic [127:0] emit_data;
  logic [15:0]  emit_keep;
  logic         head_tagged;
  logic [15:0]  length_field;
  logic [7:0]   payload_left;
  logic [15:0]  payload_mask;
  logic         payload_more;
  logic         payload_end;
  logic         frame_end;
  logic         frame_short;

  // Take the decision before the first payload beat, at the third beat or
  // the last one, so that the header beats can leave while the lookup runs
  assign need_decision = !decision_held && ((forward_index == 2'd2) || head_last);
  assign lane_drop     = decision_discard || !running_q[decision_lane];

  // Trust dl_ready only four cycles after the lane's previous packet ended,
  // because the lane counts that packet's beats two or three cycles late
  // and the copy here adds one
  assign lane_free     = ready_q[decision_lane] && (quiet[decision_lane] == 3'd0);
  assign stall         = need_decision && !(decision_valid && (lane_drop || lane_free));
  assign take_decision = need_decision && !stall && head_valid && !flush_pending;
  assign decision_pop  = take_decision;

  // use the held decision inside a packet and for its tail beat
  assign use_held    = decision_held || flush_pending;
  assign forward_now = use_held ? held_forward : !lane_drop;
  assign vlan_now    = use_held ? held_vlan    : decision_vlan;
  assign lane_now    = use_held ? held_lane    : decision_lane;
  assign axc_now     = use_held ? held_axc     : decision_axc;
  assign time_now    = use_held ? held_time    : decision_time;

  assign beat_pop    = head_valid && !flush_pending && !stall;
  assign packet_done = beat_pop && head_last;
  assign head_extra  = vlan_now ? head_keep[10] : head_keep[6];

  // read the length field from the second beat, tagged or not by the first
  assign head_tagged  = (tail_data[103:96] == 8'h81) && (tail_data[111:104] == 8'h00);
  assign length_field = head_tagged ? {head_data[39:32], head_data[47:40]} :
                                      {head_data[7:0], head_data[15:8]};

  // mask the bytes still due to the lane
  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      payload_mask[byte_index] = (payload_left > 8'(byte_index));
    end
  end

  assign payload_end  = (payload_left <= 8'd16);
  assign payload_more = (forward_index != 2'd2) || !payload_end;

  // Emit a payload beat from each beat after the second, and a tail beat
  // after a last beat with bytes past the header remainder, until the bytes
  // that the length field gives have gone. The shared data flops load every
  // cycle, since a lane reads them only with its dl_valid.
  assign emit      = (payload_left != 8'd0) &&
                     (flush_pending || (beat_pop && forward_now && (forward_index == 2'd2)));
  assign frame_end = flush_pending || (head_last && !head_extra);
  assign emit_last = frame_end || payload_end;

  // A frame that ends before its length field's last byte goes to the lane
  // with one byte in its last beat. The lane's byte count is then odd and
  // never 2 W, so the lane counts a length error.
  assign frame_short = frame_end && (!payload_end || ((emit_keep & payload_mask) != payload_mask));

  always_comb begin
    if (flush_pending) begin
      if (held_vlan) begin
        emit_data = {80'd0, tail_data[127:80]};
        emit_keep = {10'd0, tail_keep[15:10]};
      end else begin
        emit_data = {48'd0, tail_data[127:48]};
        emit_keep = {6'd0, tail_keep[15:6]};
      end
    end else if (vlan_now) begin
      emit_data = {head_data[79:0], tail_data[127:80]};
      emit_keep = {head_keep[9:0], tail_keep[15:10]};
    end else begin
      emit_data = {head_data[47:0], tail_data[127:48]};
      emit_keep = {head_keep[5:0], tail_keep[15:6]};
    end
  end

  // Register the lane status first, since it arrives late from the lanes.
  // A lane waits long enough after lane_running falls for this extra cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= '0;
      ready_q   <= '0;
    end else begin
      running_q <= lane_running;
      ready_q   <= dl_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_index <= '0;
      decision_held <= 1'b0;
      held_forward  <= 1'b0;
      flush_pending <= 1'b0;
      payload_left  <= '0;
      dl_valid      <= '0;
      dl_last       <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        quiet[lane] <= '0;
      end
    end else begin
      if (take_decision) begin
        held_forward <= !lane_drop;
      end
      if (flush_pending) begin
        flush_pending <= 1'b0;
      end else if (beat_pop) begin
        if (head_last) begin
          forward_index <= 2'd0;
          decision_held <= 1'b0;
          flush_pending <= forward_now && head_extra && payload_more;
        end else begin
          if (forward_index != 2'd2) begin
            forward_index <= forward_index + 2'd1;
          end
          if (take_decision) begin
            decision_held <= 1'b1;
          end
        end
      end
      // Load the bytes due from the length field. A field above 255 counts as
      // 255, more than any payload, and a field of 0 as 1, so that the lane
      // still counts a length error.
      if (beat_pop && (forward_index == 2'd1)) begin
        if (length_field[15:8] != 8'd0) begin
          payload_left <= 8'hFF;
        end else if (length_field[7:0] == 8'd0) begin
          payload_left <= 8'd1;
        end else begin
          payload_left <= length_field[7:0];
        end
      end else if (emit) begin
        payload_left <= payload_end ? 8'd0 : payload_left - 8'd16;
      end
      dl_valid <= emit ? (4'b0001 << lane_now) : 4'b0000;
      dl_last  <= emit && emit_last;
      for (int lane = 0; lane < 4; lane++) begin
        if (emit && emit_last && (lane_now == 2'(lane))) begin
          quiet[lane] <= READY_QUIET;
        end else if (quiet[lane] != 3'd0) begin
          quiet[lane] <= quiet[lane] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_decision) begin
      held_lane <= decision_lane;
      held_axc  <= decision_axc;
      held_time <= decision_time;
      held_vlan <= decision_vlan;
    end
    if (beat_pop) begin
      tail_data <= head_data[127:48];
      tail_keep <= head_keep[15:6];
    end
    dl_data <= emit_data;
    dl_keep <= frame_short ? 16'h0001 : (emit_keep & payload_mask);
    dl_axc  <= axc_now;
    dl_time <= time_now;
  end

  assign ev_dl_packet  = emit && emit_last;
  assign ev_dl_discard = take_decision && lane_drop;

  // check the lane streams

  logic       dl_in_packet;
  logic [1:0] dl_packet_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_in_packet   <= 1'b0;
      dl_packet_lane <= '0;
    end else if (dl_valid != 4'b0000) begin
      dl_in_packet <= !dl_last;
      for (int lane = 0; lane < 4; lane++) begin
        if (dl_valid[lane]) begin
          dl_packet_lane <= 2'(lane);
        end
      end
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    $onehot0(dl_valid))
    else $error("dl_valid raised for two lanes");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    dl_in_packet && (dl_valid != 4'b0000) |-> dl_valid[dl_packet_lane])
    else $error("dl packet interrupted by another lane");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    ctx_rvalid == (stage_event[3] && stage_ok[3]))
    else $error("flow lookup out of step with the parser");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    decision_count <= open_packets)
    else $error("more decisions than open packets");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    flush_pending |-> decision_held == 1'b0 && held_forward)
    else $error("tail beat without a forwarded packet");

endmodule
