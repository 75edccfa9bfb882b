// Lane enable sequencer

module lane_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic lane_en,
  input  logic cfg_busy,
  input  logic ul_idle,
  input  logic dl_idle,
  output logic gate_en,
  output logic release_n,
  output logic running,
  output logic active
);

  typedef enum logic [2:0] {
    OFF     = 3'd0,
    OPEN    = 3'd1,
    RELEASE = 3'd2,
    RUN     = 3'd3,
    DRAIN   = 3'd4,
    STOP    = 3'd5
  } sequencer_state_t;

  // The top sees lane_running through two flops and may still start a packet in that time,
  // so the idle flags are trusted only after DRAIN_GUARD cycles.
  localparam logic [3:0] OPEN_CYCLES    = 4'd2;
  localparam logic [3:0] RELEASE_CYCLES = 4'd3;
  localparam logic [3:0] DRAIN_GUARD    = 4'd8;
  localparam logic [3:0] STOP_CYCLES    = 4'd4;

  sequencer_state_t state;
  logic [3:0]       wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= OFF;
      wait_count <= 4'd0;
      gate_en    <= 1'b0;
      release_n  <= 1'b0;
      running    <= 1'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      case (state)

        // open the gate first
        OFF: begin
          if (lane_en && !cfg_busy) begin
            state      <= OPEN;
            gate_en    <= 1'b1;
            wait_count <= 4'd1;
          end
        end

        // release the resets with the clock running
        OPEN: begin
          if (wait_count == OPEN_CYCLES) begin
            state      <= RELEASE;
            release_n  <= 1'b1;
            wait_count <= 4'd1;
          end
        end

        // let the synchronizers release before accepting traffic
        RELEASE: begin
          if (wait_count == RELEASE_CYCLES) begin
            state   <= RUN;
            running <= 1'b1;
          end
        end

        RUN: begin
          if (!lane_en) begin
            state      <= DRAIN;
            running    <= 1'b0;
            wait_count <= 4'd1;
          end
        end

        // wait for both streams to stand at a packet boundary
        DRAIN: begin
          if (lane_en) begin
            state   <= RUN;
            running <= 1'b1;
          end else if ((wait_count >= DRAIN_GUARD) && ul_idle && dl_idle) begin
            state      <= STOP;
            release_n  <= 1'b0;
            wait_count <= 4'd1;
          end else if (wait_count >= DRAIN_GUARD) begin
            wait_count <= DRAIN_GUARD;
          end
        end

        // hold the resets, then close the gate
        STOP: begin
          if (wait_count == STOP_CYCLES) begin
            state   <= OFF;
            gate_en <= 1'b0;
          end
        end

        default: begin
          state <= OFF;
        end

      endcase
    end
  end

  assign active = (state != OFF);

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // resets are released only with the gate open
  property release_needs_gate;
    @(posedge clk) disable iff (!rst_n) $past(1'b1) |->
      release_n |-> gate_en;
  endproperty
  assert property (release_needs_gate);

  // the gate closes only after the resets have been held
  property gate_closes_after_reset;
    @(posedge clk) disable iff (!rst_n) $past(1'b1) |->
      (state == STOP) && (wait_count == STOP_CYCLES) |-> !release_n && $past(!release_n, 3);
  endproperty
  assert property (gate_closes_after_reset);

endmodule
