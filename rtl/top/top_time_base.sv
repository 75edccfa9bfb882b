// Local time and time of day

module top_time_base (
  input  logic        clk,
  input  logic        rst_n,

  // timing unit
  input  logic        tu_frame_pulse,
  input  logic [63:0] tu_tod,

  // configuration
  input  logic [23:0] pulse_offset,

  // register view
  output logic [23:0] local_time,
  output logic [63:0] tod,

  // lane broadcast
  output logic [23:0] lt_time,
  output logic [6:0]  lt_slot,
  output logic        lt_hf_tick,
  output logic        lt_bf_tick
);

  localparam logic [24:0] TIME_MODULUS = 25'd9830400;
  localparam logic [20:0] FRAME_LAST   = 21'd1228799;
  localparam logic [6:0]  SLOT_LAST    = 7'd67;

  logic        pulse_q;
  logic [63:0] tod_q;
  logic [24:0] offset_step;
  logic [23:0] frame_base;
  logic [24:0] reload_sum;
  logic [23:0] reload_time;
  logic [23:0] lt;
  logic [6:0]  slot;
  logic [20:0] frame_cycle;

  // Register the timing unit at the pins and reload one cycle later, with
  // one added to the loaded time, because the 4.1 ns input delay leaves no
  // room for the 24-bit add. Local time is the same from the second cycle
  // after the pulse on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q     <= 1'b0;
      tod_q       <= '0;
      offset_step <= 25'd1;
    end else begin
      pulse_q     <= tu_frame_pulse;
      tod_q       <= tu_tod;
      offset_step <= {1'b0, pulse_offset} + 25'd1;
    end
  end

  // look up the start of radio frame tod[2:0]
  always_comb begin
    case (tod_q[2:0])
      3'd0:    frame_base = 24'd0;
      3'd1:    frame_base = 24'd1228800;
      3'd2:    frame_base = 24'd2457600;
      3'd3:    frame_base = 24'd3686400;
      3'd4:    frame_base = 24'd4915200;
      3'd5:    frame_base = 24'd6144000;
      3'd6:    frame_base = 24'd7372800;
      default: frame_base = 24'd8601600;
    endcase
  end

  // fold the reload value into the modulus
  assign reload_sum     = {1'b0, frame_base} + offset_step;
  assign reload_time    = (reload_sum >= TIME_MODULUS) ? 24'(reload_sum - TIME_MODULUS) : reload_sum[23:0];

  // count local time modulo eight radio frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lt <= '0;
    end else if (pulse_q) begin
      lt <= reload_time;
    end else if ({1'b0, lt} == TIME_MODULUS - 25'd1) begin
      lt <= '0;
    end else begin
      lt <= lt + 24'd1;
    end
  end

  // The slot count is never reloaded, so a jitter-buffer slot stays
  // continuous across every realignment of local time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (lt[4:0] == 5'd31) begin
      slot <= (slot == SLOT_LAST) ? 7'd0 : slot + 7'd1;
    end
  end

  // count radio frames of time of day from the pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      tod         <= '0;
    end else if (pulse_q) begin
      frame_cycle <= 21'd1;
      tod         <= tod_q;
    end else if (frame_cycle == FRAME_LAST) begin
      frame_cycle <= '0;
      tod         <= tod + 64'd1;
    end else begin
      frame_cycle <= frame_cycle + 21'd1;
    end
  end

  assign local_time = lt;

  // broadcast to the lanes, one cycle behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lt_time    <= '0;
      lt_slot    <= '0;
      lt_hf_tick <= 1'b0;
      lt_bf_tick <= 1'b0;
    end else begin
      lt_time    <= lt;
      lt_slot    <= slot;
      lt_hf_tick <= (lt[12:0] == 13'd0);
      lt_bf_tick <= (lt[4:0] == 5'd0);
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // check the ranges
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    ({1'b0, lt} < TIME_MODULUS) && (slot <= SLOT_LAST))
    else $error("local time or slot count out of range");

endmodule
