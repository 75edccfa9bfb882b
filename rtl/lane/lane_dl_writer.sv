// Downlink jitter-buffer writer

module lane_dl_writer #(
  parameter int NUM_AXC = 16
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic [NUM_AXC*6-1:0]  cfg_width,
  input  logic [NUM_AXC*15-1:0] cfg_jb_base,
  input  logic                  head_valid,
  input  logic                  head_done,
  input  logic [3:0]            head_axc,
  input  logic [6:0]            head_first,
  input  logic [4:0]            head_base,
  input  logic [3:0]            head_beats,
  input  logic                  head_len_ok,
  output logic                  head_pop,
  output logic [3:0]            read_beat_even,
  output logic [3:0]            read_beat_odd,
  input  logic [63:0]           chunk_even,
  input  logic [63:0]           chunk_odd,
  output logic                  release_valid,
  output logic [4:0]            release_ptr,
  output logic [8:0]            mem_addr,
  output logic [63:0]           mem_data,
  output logic [63:0]           mem_mask,
  output logic                  mem_write0,
  output logic                  mem_write1,
  output logic                  done_valid,
  output logic [3:0]            done_axc,
  output logic [6:0]            done_first,
  input  logic [6:0]            lt_slot,
  input  logic [6:0]            tx_slot
);

  // per-container tables, padded to the 16 values of the container number
  logic [5:0]  width_table [16];
  logic [14:0] base_table [16];

  for (genvar c = 0; c < 16; c++) begin : g_table
    if (c < NUM_AXC) begin : g_used
      assign width_table[c] = cfg_width[c*6 +: 6];
      assign base_table[c] = cfg_jb_base[c*15 +: 15];
    end else begin : g_unused
      assign width_table[c] = 6'd0;
      assign base_table[c] = 15'd0;
    end
  end

  // prepare the next packet while the current one is written
  logic [1:0]  prep_stage;
  logic [3:0]  prep_axc;
  logic [6:0]  prep_first;
  logic [4:0]  prep_base;
  logic [5:0]  prep_width;
  logic [14:0] prep_ring;
  logic [11:0] prep_offset;
  logic        prep_wrap;
  logic [9:0]  prep_bits;
  logic [11:0] prep_ring_bits;
  logic [14:0] prep_start;
  logic [9:0]  prep_first_bits;

  logic        param_valid;
  logic        param_take;
  logic        param_discard;
  logic [4:0]  param_release;
  logic [3:0]  param_axc;
  logic [6:0]  param_first;
  logic        param_wrap;
  logic [8:0]  param_word1;
  logic [8:0]  param_end1;
  logic [5:0]  param_lo1;
  logic [5:0]  param_hi1;
  logic [4:0]  param_chunk1;
  logic [5:0]  param_shift1;
  logic [8:0]  param_word2;
  logic [8:0]  param_end2;
  logic [5:0]  param_lo2;
  logic [5:0]  param_hi2;
  logic [4:0]  param_chunk2;
  logic [5:0]  param_shift2;

  // Take the head off the queue only when its parameters are handed over, because its beat
  // count and length check arrive after the preparation has started
  logic        handover;

  assign handover = (prep_stage == 2'd3) && head_done && (!param_valid || param_take);
  assign head_pop = handover;

  // segment bounds, computed in the last preparation step
  logic [14:0] last_bit1;
  logic [9:0]  second_bits;
  logic [14:0] last_bit2;
  logic [10:0] second_skew;
  logic [4:0]  beat_chunk;

  assign last_bit1 = prep_start + 15'(prep_first_bits) - 15'd1;
  assign second_bits = prep_bits - prep_first_bits;
  assign last_bit2 = prep_ring + 15'(second_bits) - 15'd1;
  assign second_skew = {1'b0, prep_first_bits} - {5'd0, prep_ring[5:0]};
  assign beat_chunk = {prep_base[3:0], 1'b0};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prep_stage <= 2'd0;
      prep_axc <= 4'd0;
      prep_first <= 7'd0;
      prep_base <= 5'd0;
      prep_width <= 6'd0;
      prep_ring <= 15'd0;
      prep_offset <= 12'd0;
      prep_wrap <= 1'b0;
      prep_bits <= 10'd0;
      prep_ring_bits <= 12'd0;
      prep_start <= 15'd0;
      prep_first_bits <= 10'd0;
      param_valid <= 1'b0;
      param_discard <= 1'b0;
      param_release <= 5'd0;
      param_axc <= 4'd0;
      param_first <= 7'd0;
      param_wrap <= 1'b0;
      param_word1 <= 9'd0;
      param_end1 <= 9'd0;
      param_lo1 <= 6'd0;
      param_hi1 <= 6'd0;
      param_chunk1 <= 5'd0;
      param_shift1 <= 6'd0;
      param_word2 <= 9'd0;
      param_end2 <= 9'd0;
      param_lo2 <= 6'd0;
      param_hi2 <= 6'd0;
      param_chunk2 <= 5'd0;
      param_shift2 <= 6'd0;
    end else begin
      if (param_take) begin
        param_valid <= 1'b0;
      end
      case (prep_stage)
        2'd0: begin
          // take the queue head and look up its container
          if (head_valid) begin
            prep_axc <= head_axc;
            prep_first <= head_first;
            prep_base <= head_base;
            prep_width <= width_table[head_axc];
            prep_ring <= base_table[head_axc];
            prep_stage <= 2'd1;
          end
        end
        2'd1: begin
          // offset of the first slot in the ring and the packet size
          prep_offset <= 12'(prep_first) * 12'(prep_width);
          prep_wrap <= prep_first > 7'd52;
          prep_bits <= {prep_width, 4'd0};
          prep_ring_bits <= {prep_width, 6'd0} + {4'd0, prep_width, 2'd0};
          prep_stage <= 2'd2;
        end
        2'd2: begin
          // start bit and the length of the part before the ring end
          prep_start <= prep_ring + 15'(prep_offset);
          prep_first_bits <= prep_wrap ? 10'(prep_ring_bits - prep_offset) : prep_bits;
          prep_stage <= 2'd3;
        end
        default: begin
          // hand the segment bounds to the write loop
          if (handover) begin
            param_valid <= 1'b1;
            param_discard <= !head_len_ok;
            param_release <= prep_base + 5'(head_beats);
            param_axc <= prep_axc;
            param_first <= prep_first;
            param_wrap <= prep_wrap;
            param_word1 <= prep_start[14:6];
            param_end1 <= last_bit1[14:6];
            param_lo1 <= prep_start[5:0];
            param_hi1 <= last_bit1[5:0];
            param_chunk1 <= beat_chunk - 5'(prep_start[5:0] != 6'd0);
            param_shift1 <= 6'd0 - prep_start[5:0];
            param_word2 <= prep_ring[14:6];
            param_end2 <= last_bit2[14:6];
            param_lo2 <= prep_ring[5:0];
            param_hi2 <= last_bit2[5:0];
            param_chunk2 <= beat_chunk + second_skew[10:6];
            param_shift2 <= second_skew[5:0];
            prep_stage <= 2'd0;
          end
        end
      endcase
    end
  end

  // write loop, one 64-bit word a cycle
  logic        write_active;
  logic        write_second;
  logic        write_wrap;
  logic        write_head;
  logic [8:0]  write_word;
  logic [8:0]  write_end;
  logic [5:0]  write_lo;
  logic [5:0]  write_hi;
  logic [4:0]  write_chunk;
  logic [4:0]  write_chunk_next;
  logic [5:0]  write_shift;
  logic [8:0]  second_word;
  logic [8:0]  second_end;
  logic [5:0]  second_lo;
  logic [5:0]  second_hi;
  logic [4:0]  second_chunk;
  logic [5:0]  second_shift;
  logic [4:0]  write_release;
  logic [3:0]  write_axc;
  logic [6:0]  write_first;

  logic        last_word;
  logic        segment_switch;
  logic        packet_end;

  assign last_word = write_active && (write_word == write_end);
  assign segment_switch = last_word && !write_second && write_wrap;
  assign packet_end = last_word && !segment_switch;
  assign param_take = param_valid && (!write_active || packet_end);

  // a discarded packet frees its beats as soon as it is taken
  always_comb begin
    release_valid = 1'b0;
    release_ptr = write_release;
    if (packet_end) begin
      release_valid = 1'b1;
    end
    if (param_take && param_discard) begin
      release_valid = 1'b1;
      release_ptr = param_release;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active <= 1'b0;
      write_second <= 1'b0;
      write_wrap <= 1'b0;
      write_head <= 1'b0;
      write_word <= 9'd0;
      write_end <= 9'd0;
      write_lo <= 6'd0;
      write_hi <= 6'd0;
      write_chunk <= 5'd0;
      write_chunk_next <= 5'd1;
      write_shift <= 6'd0;
      second_word <= 9'd0;
      second_end <= 9'd0;
      second_lo <= 6'd0;
      second_hi <= 6'd0;
      second_chunk <= 5'd0;
      second_shift <= 6'd0;
      write_release <= 5'd0;
      write_axc <= 4'd0;
      write_first <= 7'd0;
    end else begin
      if (param_take) begin
        write_active <= !param_discard;
        write_second <= 1'b0;
        write_wrap <= param_wrap;
        write_head <= 1'b1;
        write_word <= param_word1;
        write_end <= param_end1;
        write_lo <= param_lo1;
        write_hi <= param_hi1;
        write_chunk <= param_chunk1;
        write_chunk_next <= param_chunk1 + 5'd1;
        write_shift <= param_shift1;
        second_word <= param_word2;
        second_end <= param_end2;
        second_lo <= param_lo2;
        second_hi <= param_hi2;
        second_chunk <= param_chunk2;
        second_shift <= param_shift2;
        write_release <= param_release;
        write_axc <= param_axc;
        write_first <= param_first;
      end else if (segment_switch) begin
        write_second <= 1'b1;
        write_head <= 1'b1;
        write_word <= second_word;
        write_end <= second_end;
        write_lo <= second_lo;
        write_hi <= second_hi;
        write_chunk <= second_chunk;
        write_chunk_next <= second_chunk + 5'd1;
        write_shift <= second_shift;
      end else if (packet_end) begin
        write_active <= 1'b0;
      end else if (write_active) begin
        write_head <= 1'b0;
        write_word <= write_word + 9'd1;
        write_chunk <= write_chunk + 5'd1;
        write_chunk_next <= write_chunk_next + 5'd1;
      end
    end
  end

  // issue stage: beats of the chunk pair and bit range of the word
  logic         issue_valid;
  logic [8:0]   issue_word;
  logic [3:0]   issue_beat_even;
  logic [3:0]   issue_beat_odd;
  logic [6:0]   issue_rotate;
  logic [5:0]   issue_lo;
  logic [5:0]   issue_hi;
  logic         issue_done;
  logic [3:0]   issue_axc;
  logic [6:0]   issue_first;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_word <= 9'd0;
      issue_beat_even <= 4'd0;
      issue_beat_odd <= 4'd0;
      issue_rotate <= 7'd0;
      issue_lo <= 6'd0;
      issue_hi <= 6'd0;
      issue_done <= 1'b0;
      issue_axc <= 4'd0;
      issue_first <= 7'd0;
    end else begin
      issue_valid <= write_active;
      issue_word <= write_word;
      issue_beat_even <= write_chunk_next[4:1];
      issue_beat_odd <= write_chunk[4:1];
      issue_rotate <= {write_chunk[0], write_shift};
      issue_lo <= write_head ? write_lo : 6'd0;
      issue_hi <= last_word ? write_hi : 6'd63;
      issue_done <= packet_end;
      issue_axc <= write_axc;
      issue_first <= write_first;
    end
  end

  // read the pair from the staging FIFO and align it to the word
  // The even chunk sits in the low half whatever the order of the two chunks, so an odd first
  // chunk adds half a turn to the rotation. A packet's staging entries are released in the cycle
  // before its last word is read here. This is safe because a beat admitted by the release is
  // written at the end of the read cycle at the earliest.
  logic [127:0] issue_pair;
  logic [190:0] issue_window;
  logic [63:0]  aligned_word;
  logic [63:0]  word_mask;

  assign read_beat_even = issue_beat_even;
  assign read_beat_odd = issue_beat_odd;
  assign issue_pair = {chunk_odd, chunk_even};
  assign issue_window = {issue_pair[62:0], issue_pair};
  assign aligned_word = 64'(issue_window >> issue_rotate);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      word_mask[b] = (6'(b) >= issue_lo) && (6'(b) <= issue_hi);
    end
  end

  // registered memory inputs
  logic       mem_done;
  logic [3:0] mem_axc;
  logic [6:0] mem_first;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_addr <= 9'd0;
      mem_mask <= 64'd0;
      mem_write0 <= 1'b0;
      mem_write1 <= 1'b0;
      mem_done <= 1'b0;
      mem_axc <= 4'd0;
      mem_first <= 7'd0;
      done_valid <= 1'b0;
      done_axc <= 4'd0;
      done_first <= 7'd0;
    end else begin
      mem_addr <= issue_word;
      mem_mask <= issue_valid ? word_mask : 64'd0;
      mem_write0 <= issue_valid && (word_mask[31:0] != 32'd0);
      mem_write1 <= issue_valid && (word_mask[63:32] != 32'd0);
      mem_done <= issue_done;
      mem_axc <= issue_axc;
      mem_first <= issue_first;
      done_valid <= mem_done;
      done_axc <= mem_axc;
      done_first <= mem_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_valid) begin
      mem_data <= aligned_word;
    end
  end

  // keep writes off the slot that the transmit side reads
  logic [6:0] read_slot;
  logic [7:0] read_ahead;
  logic [7:0] slot_gap;
  logic       tx_aligned;

  assign read_slot = (tx_slot == 7'd67) ? 7'd0 : tx_slot + 7'd1;
  assign read_ahead = (read_slot >= write_first) ? 8'(read_slot - write_first)
                                                 : 8'(read_slot) + 8'd68 - 8'(write_first);
  assign slot_gap = (tx_slot >= lt_slot) ? 8'(tx_slot - lt_slot)
                                         : 8'(tx_slot) + 8'd68 - 8'(lt_slot);
  assign tx_aligned = (slot_gap <= 8'd1) || (slot_gap == 8'd67);

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  a_write_off_read_slot: assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(1'b1) |->
    write_active && tx_aligned |-> (read_ahead >= 8'd16))
    else $error("jitter-buffer write to the slot being read");

endmodule
