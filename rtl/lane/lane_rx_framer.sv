// Receive hyperframe framer

module lane_rx_framer (
  input  logic        clk_rx,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_k,
  output logic        word_valid,
  output logic [4:0]  word_index,
  output logic [15:0] word_data,
  output logic        link_up
);

  typedef enum logic [1:0] {
    HUNT      = 2'd0,
    SYNC      = 2'd1,
    CONFIRMED = 2'd2
  } framer_state_t;

  framer_state_t state;
  logic [12:0]   next_position;
  logic          marker;

  assign marker = rx_k && (rx_data == 16'h50BC);

  // track the hyperframe position of every word
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state         <= HUNT;
      next_position <= 13'd0;
      word_valid    <= 1'b0;
      word_index    <= 5'd0;
    end else begin
      case (state)
        HUNT: begin
          word_valid <= marker;
          word_index <= 5'd0;
          if (marker) begin
            state         <= SYNC;
            next_position <= 13'd1;
          end
        end
        default: begin
          if (next_position == 13'd0) begin
            if (marker) begin
              state         <= CONFIRMED;
              next_position <= 13'd1;
              word_valid    <= 1'b1;
              word_index    <= 5'd0;
            end else begin
              state      <= HUNT;
              word_valid <= 1'b0;
            end
          end else begin
            next_position <= next_position + 13'd1;
            word_valid    <= 1'b1;
            word_index    <= next_position[4:0];
          end
        end
      endcase
    end
  end

  // pass the word along with its index
  always_ff @(posedge clk_rx) begin
    word_data <= rx_data;
  end

  // register the link state, it crosses to clk_core
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= (state != HUNT);
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // SYNC starts on a marker, counts every word and confirms only at the next marker position,
  // so CONFIRMED always follows two markers 8,192 words apart
  property sync_starts_on_marker;
    @(posedge clk_rx) disable iff (!rx_rst_n) $past(1'b1) |->
      (state == SYNC) && ($past(state) == HUNT) |-> $past(marker) && (next_position == 13'd1);
  endproperty
  assert property (sync_starts_on_marker);

  property sync_counts_words;
    @(posedge clk_rx) disable iff (!rx_rst_n) $past(1'b1) |->
      (state == SYNC) && ($past(state) == SYNC) |-> (next_position == $past(next_position) + 13'd1);
  endproperty
  assert property (sync_counts_words);

  property confirm_on_second_marker;
    @(posedge clk_rx) disable iff (!rx_rst_n) $past(1'b1) |->
      (state == CONFIRMED) && ($past(state) == SYNC) |-> $past(marker) && ($past(next_position) == 13'd0);
  endproperty
  assert property (confirm_on_second_marker);

endmodule
