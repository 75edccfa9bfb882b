// Downlink playout

module lane_playout #(
  parameter int NUM_AXC = 16
) (
  input  logic                  clk_tx,
  input  logic                  tx_rst_n,
  input  logic                  align_rst_n,
  input  logic [NUM_AXC*6-1:0]  cfg_width,
  input  logic [NUM_AXC*9-1:0]  cfg_start,
  input  logic [NUM_AXC*15-1:0] cfg_jb_base,
  input  logic [NUM_AXC*68-1:0] slot_valid,
  input  logic                  hf_toggle,
  input  logic [6:0]            hf_slot,
  input  logic                  drop_toggle,
  output logic [8:0]            mem_addr,
  output logic [1:0]            mem_read,
  input  logic [31:0]           mem_data0,
  input  logic [31:0]           mem_data1,
  output logic [6:0]            slot_gray,
  output logic                  aligned,
  output logic                  word_beat,
  output logic [15:0]           phy_tx_data,
  output logic                  phy_tx_k
);

  localparam int SLOTS = 68;
  // word count at the synchronized tick, the clk_core cycles from the hyperframe start
  localparam logic [4:0] ALIGN_WORD = 5'd5;
  // cycles from the strobe to the control word at the output register
  localparam logic [4:0] OUTPUT_DELAY = 5'd3;
  localparam logic [4:0] LOAD_WORD = 5'd4;
  // last word count at which a tick still finds playout aligned, four words after ALIGN_WORD - 1
  localparam logic [4:0] NEAR_LAST = 5'd8;
  // containers re-read for BF 1 after a realignment, in the read windows of containers 12 to 15
  localparam logic [3:0] REFILL_WINDOW = 4'd12;
  localparam logic [6:0] CODE_BIAS = 7'd30;
  // clk_tx edges after the alignment's reset ends during which a tick is not taken
  localparam logic [1:0] TICK_GUARD = 2'd3;

  // configuration tables and slot flags, padded to 16 entries
  // Configuration is written only while the lane is disabled and clk_tx logic is in reset.
  // The read schedule visits all 16 container numbers in every frame, so the rows past
  // NUM_AXC must read as zero.
  logic [5:0]       width_table [16];
  logic [8:0]       start_table [16];
  logic [14:0]      base_table [16];
  logic [SLOTS-1:0] valid_table [16];

  for (genvar c = 0; c < 16; c++) begin : g_table
    if (c < NUM_AXC) begin : g_used
      assign width_table[c] = cfg_width[c*6 +: 6];
      assign start_table[c] = cfg_start[c*9 +: 9];
      assign base_table[c] = cfg_jb_base[c*15 +: 15];
      assign valid_table[c] = slot_valid[c*SLOTS +: SLOTS];
    end else begin : g_unused
      assign width_table[c] = 6'd0;
      assign start_table[c] = 9'd0;
      assign base_table[c] = 15'd0;
      assign valid_table[c] = '0;
    end
  end

  // hyperframe tick from clk_core
  logic tick_sync;
  logic tick_seen;
  logic tick;

  fhg_sync u_tick_sync (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .d     (hf_toggle),
    .q     (tick_sync)
  );

  assign tick = tick_sync != tick_seen;

  // request from clk_core to drop the alignment
  logic drop_sync;
  logic drop_seen;
  logic drop;

  fhg_sync u_drop_sync (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  assign drop = drop_sync != drop_seen;

  // word, basic frame and slot counters
  logic [4:0] word_count;
  logic [7:0] frame_count;
  logic [6:0] play_slot;
  logic [6:0] read_slot;
  logic [6:0] first_read_slot;
  logic       position_near;
  logic       realign;
  logic       flush;
  logic [1:0] tick_guard;

  // Judge the whole position at the tick, so that a stop of a multiple of 68 frames is seen too.
  // The four words either side of ALIGN_WORD - 1 cover the tick's synchronizer and a small clock
  // offset. hf_slot is held for a hyperframe and read only after the toggle has settled.
  assign position_near = (frame_count == 8'd0) && (word_count <= NEAR_LAST) && (play_slot == hf_slot);
  assign realign = tick && (tick_guard == 2'd0) && !drop && (!aligned || !position_near);
  assign flush = realign || drop;
  assign first_read_slot = (hf_slot == 7'(SLOTS - 1)) ? 7'd0 : hf_slot + 7'd1;

  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tick_seen <= 1'b0;
      drop_seen <= 1'b0;
      word_count <= 5'd0;
      frame_count <= 8'd0;
      play_slot <= 7'd0;
      read_slot <= 7'd1;
      slot_gray <= 7'b0010001;
    end else begin
      tick_seen <= tick_sync;
      drop_seen <= drop_sync;
      if (realign) begin
        word_count <= ALIGN_WORD;
        frame_count <= 8'd0;
        play_slot <= hf_slot;
      end else begin
        word_count <= word_count + 5'd1;
        if (word_count == 5'd31) begin
          frame_count <= frame_count + 8'd1;
          play_slot <= (play_slot == 7'(SLOTS - 1)) ? 7'd0 : play_slot + 7'd1;
        end
      end
      // reads for the next frame start at word 29
      if (word_count == 5'd29) begin
        if (play_slot >= 7'(SLOTS - 2)) begin
          read_slot <= play_slot - 7'(SLOTS - 2);
        end else begin
          read_slot <= play_slot + 7'd2;
        end
      end
      if (realign) begin
        read_slot <= first_read_slot;
      end
      slot_gray <= (play_slot + CODE_BIAS) ^ ((play_slot + CODE_BIAS) >> 1);
    end
  end

  // clk_tx activity for the watch on clk_core
  assign word_beat = word_count[1];

  // alignment state
  // A step of local time drops the alignment through drop. A clk_tx stop drops it through
  // align_rst_n, which clears this state, the read pipeline and the IQ blocks asynchronously while
  // the clock is stopped. Playout then reads nothing until the next realignment.
  logic refill;

  // Drop the tick that comes out right after a stop
  // A tick that local time gave while clk_tx was stopped waits in u_tick_sync and comes out at the
  // clock's second edge, with a snapshot of the slot count that is a whole stop out of date.
  always_ff @(posedge clk_tx or negedge align_rst_n) begin
    if (!align_rst_n) begin
      tick_guard <= TICK_GUARD;
    end else if (tick_guard != 2'd0) begin
      tick_guard <= tick_guard - 2'd1;
    end
  end

  always_ff @(posedge clk_tx or negedge align_rst_n) begin
    if (!align_rst_n) begin
      aligned <= 1'b0;
      refill <= 1'b0;
    end else begin
      if (drop) begin
        aligned <= 1'b0;
      end else if (realign) begin
        aligned <= 1'b1;
      end

      // The jump to ALIGN_WORD cuts BF 1's reads of containers 0 to 3, so the realigned frame reads
      // them again in the windows of containers 12 to 15, which hold no container.
      if (drop) begin
        refill <= 1'b0;
      end else if (realign) begin
        refill <= 1'b1;
      end else if (word_count == 5'd29) begin
        refill <= 1'b0;
      end
    end
  end

  // read schedule: container i starts at word 2i-3 and is placed at word 2i+5
  logic       odd_word;
  logic [3:0] window_axc;
  logic [3:0] select_axc;

  assign odd_word = word_count[0];
  assign window_axc = 4'((word_count + 5'd3) >> 1);
  assign select_axc = (refill && (window_axc >= REFILL_WINDOW)) ? window_axc - REFILL_WINDOW : window_axc;

  // stage A: container lookup
  logic [3:0]  a_axc;
  logic [5:0]  a_width;
  logic [8:0]  a_start;
  logic [14:0] a_base;

  // stage B: slot offset and validity
  logic [5:0]  b_width;
  logic [8:0]  b_start;
  logic [14:0] b_base;
  logic [11:0] b_offset;
  logic        b_valid;

  // stage C: memory address
  logic [5:0]  c_shift;
  logic [5:0]  c_width;
  logic [8:0]  c_start;
  logic        c_valid;

  // stage D: first word read back
  logic [63:0] d_low;
  logic [63:0] d_high;
  logic [5:0]  d_shift;
  logic [5:0]  d_width;
  logic [8:0]  d_start;
  logic        d_valid;

  // stage E: field extracted
  logic [59:0] e_field;
  logic [8:0]  e_start;

  // stage F: field shifted within 32 bits
  logic [89:0] f_part;
  logic [3:0]  f_word;

  logic [127:0] valid_row;
  logic [14:0]  field_bit;
  logic [127:0] read_pair;
  logic [59:0]  read_aligned;
  logic [59:0]  width_mask;

  assign valid_row = 128'(valid_table[a_axc]);
  assign field_bit = b_base + 15'(b_offset);
  assign read_pair = {d_high, d_low};
  assign read_aligned = 60'(read_pair >> d_shift);

  always_comb begin
    for (int j = 0; j < 60; j++) begin
      width_mask[j] = 6'(j) < d_width;
    end
  end

  always_ff @(posedge clk_tx or negedge align_rst_n) begin
    if (!align_rst_n) begin
      a_axc <= 4'd0;
      a_width <= 6'd0;
      a_start <= 9'd0;
      a_base <= 15'd0;
      b_width <= 6'd0;
      b_start <= 9'd0;
      b_base <= 15'd0;
      b_offset <= 12'd0;
      b_valid <= 1'b0;
      mem_addr <= 9'd0;
      mem_read <= 2'b00;
      c_shift <= 6'd0;
      c_width <= 6'd0;
      c_start <= 9'd0;
      c_valid <= 1'b0;
      d_shift <= 6'd0;
      d_width <= 6'd0;
      d_start <= 9'd0;
      d_valid <= 1'b0;
      e_field <= 60'd0;
      e_start <= 9'd0;
      f_part <= 90'd0;
      f_word <= 4'd0;
    end else begin
      if (odd_word) begin
        a_axc <= select_axc;
        a_width <= width_table[select_axc];
        a_start <= start_table[select_axc];
        a_base <= base_table[select_axc];
        mem_addr <= field_bit[14:6];
        // Enable a macro only for a 32-bit word that holds the field. The other word of the pair can
        // belong to a slot that the writer fills in the same cycle, and reading it collided there.
        mem_read[0] <= aligned && (b_width != 6'd0) && (field_bit[5:0] < 6'd32);
        mem_read[1] <= aligned && (b_width != 6'd0) && (7'(field_bit[5:0]) + 7'(b_width) > 7'd32);
        c_shift <= field_bit[5:0];
        c_width <= b_width;
        c_start <= b_start;
        c_valid <= b_valid;
        d_shift <= c_shift;
        d_width <= c_width;
        d_start <= c_start;
        d_valid <= c_valid;
        e_field <= read_aligned & width_mask & {60{d_valid}};
        e_start <= d_start;
      end else begin
        b_width <= a_width;
        b_start <= a_start;
        b_base <= a_base;
        b_offset <= 12'(read_slot) * 12'(a_width);
        // flags of the slot being read change only when it is at least two frames away
        // Before the first realignment the play slot is not that of the writer, so nothing is read
        // and the IQ block stays zero.
        b_valid <= aligned && valid_row[read_slot];
        mem_addr <= mem_addr + 9'd1;
        mem_read[0] <= aligned && (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd64);
        mem_read[1] <= aligned && (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd96);
        f_part <= 90'(e_field) << e_start[4:0];
        f_word <= e_start[8:5];
      end

      // flush what was read before a realignment or a drop, so that no old slot is played
      if (flush) begin
        b_width <= 6'd0;
        b_valid <= 1'b0;
        mem_read <= 2'b00;
        c_width <= 6'd0;
        c_valid <= 1'b0;
        d_width <= 6'd0;
        d_valid <= 1'b0;
        e_field <= 60'd0;
        f_part <= 90'd0;
      end
    end
  end

  // memory read data goes straight into flops
  always_ff @(posedge clk_tx) begin
    if (odd_word) begin
      d_low <= {mem_data1, mem_data0};
    end else begin
      d_high <= {mem_data1, mem_data0};
    end
  end

  // stage G: place the field at its 32-bit word of the IQ block
  logic [479:0] placed;

  always_comb begin
    for (int w = 0; w < 15; w++) begin
      placed[w*32 +: 32] = 32'd0;
      if (f_word == 4'(w)) begin
        placed[w*32 +: 32] = f_part[31:0];
      end
      if (w >= 1 && f_word == 4'(w - 1)) begin
        placed[w*32 +: 32] = f_part[63:32];
      end
      if (w >= 2 && f_word == 4'(w - 2)) begin
        placed[w*32 +: 32] = {6'd0, f_part[89:64]};
      end
    end
  end

  logic [479:0] iq_next;
  logic [479:0] iq_out;
  logic [4:0]   out_word;
  logic         first_word;

  assign out_word = word_count - OUTPUT_DELAY;

  // IQ blocks, cleared at a realignment and with the alignment
  always_ff @(posedge clk_tx or negedge align_rst_n) begin
    if (!align_rst_n) begin
      iq_next <= '0;
      iq_out <= '0;
    end else begin
      if (flush || (word_count == LOAD_WORD)) begin
        iq_next <= '0;
      end else if (odd_word) begin
        iq_next <= iq_next | placed;
      end

      if (flush) begin
        iq_out <= '0;
      end else if (word_count == LOAD_WORD) begin
        iq_out <= iq_next;
      end else if (out_word != 5'd0) begin
        iq_out <= iq_out >> 16;
      end
    end
  end

  // PHY words
  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      phy_tx_data <= 16'd0;
      phy_tx_k <= 1'b0;
      first_word <= 1'b0;
    end else begin
      first_word <= out_word == 5'd0;
      if (out_word == 5'd0) begin
        phy_tx_data <= (frame_count == 8'd0) ? 16'h50BC : {8'h00, frame_count};
        phy_tx_k <= frame_count == 8'd0;
      end else if (out_word == 5'd1) begin
        phy_tx_data <= 16'd0;
        phy_tx_k <= 1'b0;
      end else begin
        phy_tx_data <= iq_out[15:0];
        phy_tx_k <= 1'b0;
      end
    end
  end

  // check history
  logic [2:0] realign_history;
  logic [6:0] gray_last;
  logic [6:0] gray_step;
  logic       gray_live;
  logic       strobe_pending;
  logic [2:0] strobe_age;

  assign gray_step = slot_gray ^ gray_last;

  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      realign_history <= 3'd0;
      gray_last <= 7'b0010001;
      gray_live <= 1'b0;
      strobe_pending <= 1'b0;
      strobe_age <= 3'd0;
    end else begin
      realign_history <= {realign_history[1:0], realign};
      gray_last <= slot_gray;
      gray_live <= 1'b1;
      if (realign) begin
        strobe_pending <= 1'b0;
      end else if (word_count == 5'd0) begin
        strobe_pending <= 1'b1;
        strobe_age <= 3'd1;
      end else if (first_word) begin
        strobe_pending <= 1'b0;
      end else if (strobe_age != 3'd7) begin
        strobe_age <= strobe_age + 3'd1;
      end
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  a_gray_one_bit: assert property (@(posedge clk_tx) disable iff (!tx_rst_n) $past(1'b1) |->
    gray_live && (gray_step != 7'd0) && (realign_history == 3'd0) |-> ((gray_step & (gray_step - 7'd1)) == 7'd0))
    else $error("transmit slot code changed in more than one bit");

  a_strobe_latency: assert property (@(posedge clk_tx) disable iff (!tx_rst_n) $past(1'b1) |->
    strobe_pending && (realign_history == 3'd0) |-> (strobe_age <= 3'd6))
    else $error("first word later than 6 cycles after the frame strobe");

endmodule
