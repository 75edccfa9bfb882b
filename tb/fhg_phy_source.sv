// CPRI receive stream from a PHY

`timescale 1ns/1ps

module fhg_phy_source #(
  parameter int LANE = 0
) (
  input  logic        clk,
  output logic [15:0] data,
  output logic        k
);
  import fhg_model_pkg::*;
  import fhg_bench_pkg::*;

  // stream position
  longint seq = 0;
  int index = 0;
  int word = 0;
  longint first_cycle = 0;
  bit frame_clean = 0;
  logic [31:0] junk_state = 32'h1234_5678 + LANE;
  realtime last_edge = 0;

  initial begin
    data = 16'h0000;
    k = 1'b0;
  end

  // skip the words that the far end sent while the recovered clock was stopped
  task automatic catch_up(input realtime gap);
    int missed;
    missed = int'(gap / Bench::clock_period[LANE]) - 1;
    for (int i = 0; i < missed; i++) begin
      if (word == 31) begin
        Bench::phy_frame_lost(LANE, seq);
        seq++;
        index = (index + 1) % 256;
        word = 0;
      end else begin
        word++;
      end
    end
    frame_clean = 0;
  endtask

  always @(posedge clk) begin
    if (last_edge > 0 && $realtime - last_edge > 3.0 * Bench::clock_period[LANE]) catch_up($realtime - last_edge);
    last_edge = $realtime;

    if (word == 0) begin
      if (Bench::phy_restart[LANE]) begin
        index = 0;
        Bench::phy_restart[LANE] = 0;
      end
      first_cycle = Bench::core_cycle;
      frame_clean = !Bench::phy_junk[LANE];
    end

    if (Bench::phy_hold_marker[LANE]) begin
      data <= 16'h50BC;
      k <= 1'b1;
    end else if (Bench::phy_bad_marker[LANE] && word == 0 && index == 0) begin
      // replace one hyperframe marker by a K word with other data
      data <= 16'hBC50;
      k <= 1'b1;
      Bench::phy_bad_marker[LANE] = 0;
      frame_clean = 0;
    end else if (Bench::phy_stray_k_word[LANE] == word) begin
      // put one K word with other data into the IQ block
      data <= 16'h3CBC;
      k <= 1'b1;
      Bench::phy_stray_k_word[LANE] = -1;
      frame_clean = 0;
    end else if (Bench::phy_junk[LANE]) begin
      junk_state = mix32(junk_state + 32'd1);
      data <= junk_state[15:0];
      k <= (junk_state[27:24] == 4'h0);
    end else if (word == 0) begin
      data <= (index == 0) ? 16'h50BC : {8'h00, 8'(index)};
      k <= (index == 0);
      if (index == 0) begin
        Bench::marker_count[LANE]++;
        Bench::marker_cycle[LANE] = Bench::core_cycle;
        Bench::marker_time[LANE] = $realtime;
      end
    end else if (word == 1) begin
      data <= 16'h0000;
      k <= 1'b0;
    end else begin
      data <= ul_iq_word(LANE, seq, word - 2);
      k <= 1'b0;
    end

    if (word == 31) begin
      if (frame_clean && !Bench::phy_junk[LANE]) Bench::phy_frame_sent(LANE, seq, index, first_cycle, Bench::core_cycle);
      else Bench::phy_frame_lost(LANE, seq);
      seq++;
      index = (index + 1) % 256;
      word = 0;
    end else begin
      word++;
    end
  end
endmodule
