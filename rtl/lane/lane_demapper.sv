// Receive demapper

module lane_demapper #(
  parameter int NUM_AXC = 16
) (
  input  logic                 clk_rx,
  input  logic                 rx_rst_n,
  input  logic                 word_valid,
  input  logic [4:0]           word_index,
  input  logic [15:0]          word_data,
  input  logic [NUM_AXC*6-1:0] cfg_width,
  input  logic [NUM_AXC*9-1:0] cfg_start,
  input  logic [NUM_AXC*9-1:0] cfg_rx_base,
  output logic                 buf_men,
  output logic [8:0]           buf_addr,
  output logic [31:0]          buf_din,
  output logic [5:0]           frame_gray
);

  localparam int INDEX_BITS = (NUM_AXC > 1) ? $clog2(NUM_AXC) : 1;

  typedef logic [INDEX_BITS-1:0] axc_index_t;

  // basic frame assembly
  logic [463:0] assembly;
  logic [479:0] basic_frame;
  logic         frame_load;

  assign frame_load = word_valid && (word_index == 5'd31);

  always_ff @(posedge clk_rx) begin
    for (int k = 0; k < 29; k++) begin
      if (word_valid && (word_index == 5'(k + 2))) begin
        assembly[16*k +: 16] <= word_data;
      end
    end
    if (frame_load) begin
      basic_frame <= {word_data, assembly};
    end
  end

  // container walk, one container per cycle unless the packer stalls
  // The last container must reach stage 2 before the next frame loads, so NUM_AXC plus the
  // second-word stalls of one frame must stay below 32. With at most 480 bits mapped, no more
  // than 14 containers (34 bits or wider) can need a second word.
  logic       walk_active;
  axc_index_t walk_index;
  logic       stall;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      walk_active <= 1'b0;
      walk_index  <= '0;
    end else if (frame_load) begin
      walk_active <= 1'b1;
      walk_index  <= '0;
    end else if (walk_active && !stall) begin
      walk_index <= walk_index + 1'b1;
      if (walk_index == axc_index_t'(NUM_AXC-1)) begin
        walk_active <= 1'b0;
      end
    end
  end

  // stage 1: container fields
  logic       s1_valid;
  logic       s1_last;
  axc_index_t s1_axc;
  logic [8:0] s1_start;
  logic [5:0] s1_width;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= walk_active;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!stall) begin
      s1_last  <= (walk_index == axc_index_t'(NUM_AXC-1));
      s1_axc   <= walk_index;
      s1_start <= cfg_start[9*walk_index +: 9];
      s1_width <= cfg_width[6*walk_index +: 6];
    end
  end

  // stage 2: coarse select of a 96-bit window on a 32-bit boundary
  logic [575:0] frame_padded;
  logic         s2_valid;
  logic         s2_last;
  axc_index_t   s2_axc;
  logic [4:0]   s2_shift;
  logic [5:0]   s2_width;
  logic [95:0]  s2_window;

  assign frame_padded = {96'd0, basic_frame};

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!stall) begin
      s2_last   <= s1_last;
      s2_axc    <= s1_axc;
      s2_shift  <= s1_start[4:0];
      s2_width  <= s1_width;
      s2_window <= frame_padded[32*s1_start[8:5] +: 96];
    end
  end

  // per-container carry and region position
  logic [31:0] carry_bits   [NUM_AXC];
  logic [4:0]  carry_length [NUM_AXC];
  logic [5:0]  region_word  [NUM_AXC];

  // stage 3: fine shift, width mask and the next region words
  logic [63:0] width_mask;
  logic [63:0] window_shifted;
  logic        s3_valid;
  logic        s3_last;
  axc_index_t  s3_axc;
  logic [5:0]  s3_width;
  logic [63:0] s3_field;
  logic [5:0]  s3_word;
  logic [5:0]  s3_next_word;
  logic [5:0]  s3_after_next_word;
  logic [5:0]  next_word;
  logic [5:0]  after_next_word;

  assign next_word       = (region_word[s2_axc] + 6'd1 == s2_width) ? 6'd0 : region_word[s2_axc] + 6'd1;
  assign after_next_word = (next_word + 6'd1 == s2_width) ? 6'd0 : next_word + 6'd1;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      width_mask[b] = (b < int'(s2_width));
    end
  end

  assign window_shifted = 64'(s2_window >> s2_shift);

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!stall) begin
      s3_last  <= s2_last;
      s3_axc   <= s2_axc;
      s3_width <= s2_width;
      s3_field <= window_shifted & width_mask;
      s3_word            <= region_word[s2_axc];
      s3_next_word       <= next_word;
      s3_after_next_word <= after_next_word;
    end
  end

  // stage 4: read the carry and form write addresses
  logic [8:0] region_base;

  assign region_base = cfg_rx_base[9*s3_axc +: 9];

  logic        s4_valid;
  logic        s4_last;
  axc_index_t  s4_axc;
  logic [5:0]  s4_width;
  logic [63:0] s4_field;
  logic [31:0] s4_carry;
  logic [4:0]  s4_length;
  logic [8:0]  s4_address0;
  logic [8:0]  s4_address1;
  logic [5:0]  s4_next_word;
  logic [5:0]  s4_after_next_word;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !stall;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!stall) begin
      s4_last            <= s3_last;
      s4_axc             <= s3_axc;
      s4_width           <= s3_width;
      s4_field           <= s3_field;
      s4_carry           <= carry_bits[s3_axc];
      s4_length          <= carry_length[s3_axc];
      s4_address0        <= region_base + 9'(s3_word);
      s4_address1        <= region_base + 9'(s3_next_word);
      s4_next_word       <= s3_next_word;
      s4_after_next_word <= s3_after_next_word;
    end
  end

  // stage 5: append the field to the carry and emit full words
  logic [6:0]  total_bits;
  logic [95:0] merged;
  logic [1:0]  full_words;

  assign total_bits = 7'(s4_length) + 7'(s4_width);
  assign merged     = {64'd0, s4_carry} | ({32'd0, s4_field} << s4_length);
  assign full_words = total_bits[6] ? 2'd2 : (total_bits[5] ? 2'd1 : 2'd0);
  assign stall      = s4_valid && (full_words == 2'd2);

  logic        second_pending;
  logic        second_last;
  logic [8:0]  second_address;
  logic [31:0] second_data;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      second_pending <= 1'b0;
      second_last    <= 1'b0;
    end else begin
      second_pending <= stall;
      second_last    <= stall && s4_last;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (stall) begin
      second_address <= s4_address1;
      second_data    <= merged[63:32];
    end
  end

  // write back the container state
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int c = 0; c < NUM_AXC; c++) begin
        carry_bits[c]   <= 32'd0;
        carry_length[c] <= 5'd0;
        region_word[c]  <= 6'd0;
      end
    end else if (s4_valid) begin
      case (full_words)
        2'd2: begin
          carry_bits[s4_axc]   <= merged[95:64];
          carry_length[s4_axc] <= 5'(total_bits - 7'd64);
          region_word[s4_axc]  <= s4_after_next_word;
        end
        2'd1: begin
          carry_bits[s4_axc]   <= merged[63:32];
          carry_length[s4_axc] <= 5'(total_bits - 7'd32);
          region_word[s4_axc]  <= s4_next_word;
        end
        default: begin
          carry_bits[s4_axc]   <= merged[31:0];
          carry_length[s4_axc] <= 5'(total_bits);
        end
      endcase
    end
  end

  // drive the buffer write port from flops
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      buf_men <= 1'b0;
    end else begin
      buf_men <= second_pending || (s4_valid && (full_words != 2'd0));
    end
  end

  always_ff @(posedge clk_rx) begin
    if (second_pending) begin
      buf_addr <= second_address;
      buf_din  <= second_data;
    end else begin
      buf_addr <= s4_address0;
      buf_din  <= merged[31:0];
    end
  end

  // count a frame once its last word has reached the buffer
  logic       frame_written;
  logic       frame_counted;
  logic [5:0] frame_count;

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_written <= 1'b0;
      frame_counted <= 1'b0;
      frame_count   <= 6'd0;
      frame_gray    <= 6'd0;
    end else begin
      frame_written <= second_last || (s4_valid && s4_last && !stall);
      frame_counted <= frame_written;
      if (frame_counted) begin
        frame_count <= frame_count + 6'd1;
        frame_gray  <= (frame_count + 6'd1) ^ ((frame_count + 6'd1) >> 1);
      end
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // the walk of one frame ends before the next frame is loaded
  property walk_done_before_load;
    @(posedge clk_rx) disable iff (!rx_rst_n) $past(1'b1) |->
      frame_load |-> !walk_active && !(stall && s1_valid);
  endproperty
  assert property (walk_done_before_load);

  // a second word is never pending while another arrives
  property one_second_word;
    @(posedge clk_rx) disable iff (!rx_rst_n) $past(1'b1) |->
      second_pending |-> !s4_valid;
  endproperty
  assert property (one_second_word);

endmodule
