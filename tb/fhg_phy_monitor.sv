// CPRI transmit stream decoder

`timescale 1ns/1ps

module fhg_phy_monitor #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic [15:0] data,
  input logic        k,
  input logic        test_mode
);
  import fhg_model_pkg::*;
  import fhg_bench_pkg::*;

  bit locked = 0;
  int word = 0;
  int index = 0;
  longint word0_cycle = 0;
  logic [479:0] block = '0;
  bit frame_bad = 0;
  int markers = 0;
  longint frames = 0;

  // last 65 words, to find basic frames by their control words after a realignment
  logic [16:0] recent[65];
  int recent_head = 0;

  initial begin
    foreach (recent[i]) recent[i] = '0;
  end

  function automatic bit is_marker(input logic [15:0] value, input logic flag);
    return (flag === 1'b1) && (value === 16'h50BC);
  endfunction

  function automatic logic [16:0] past(input int distance);
    return recent[(recent_head + 65 - distance) % 65];
  endfunction

  // three control words 32 words apart: {00, x}, {00, x+1}, {00, x+2}, each followed by a zero word
  function automatic int control_word_index();
    logic [16:0] first;
    logic [16:0] second;
    logic [16:0] third;
    int x;
    first = past(64);
    second = past(32);
    third = past(0);
    if (first[16] !== 1'b0 || first[15:8] !== 8'h00 || first[7:0] === 8'h00 || first[7:0] > 8'd252) return -1;
    x = int'(first[7:0]);
    if (second !== {1'b0, 8'h00, 8'(x + 1)} || third !== {1'b0, 8'h00, 8'(x + 2)}) return -1;
    if (past(63) !== 17'h0 || past(31) !== 17'h0) return -1;
    return x + 2;
  endfunction

  // Check that the outputs change only after a rising edge of clk_tx
  // A lane reset clears them to 0 at any time, so a change to 0 is let pass. In test mode the
  // transmit logic runs on clk_scan, so nothing is checked there.
  logic [16:0] settled = '0;
  bit          settled_valid = 0;

  always @(negedge clk) begin
    settled = {k, data};
    settled_valid = test_mode === 1'b0;
  end

  always @(posedge clk) begin
    if (settled_valid && (test_mode === 1'b0) && ({k, data} !== settled) && ({k, data} !== 17'h0)) begin
      Bench::fail($sformatf("lane %0d transmit: word %h k %b changed between the falling and the rising edge of clk_tx (%h k %b at the falling edge)",
                            LANE, data, k, settled[15:0], settled[16]));
    end
  end

  always @(posedge clk) begin
    int found;
    Bench::tx_check_quiet(LANE, data, k);
    recent_head = (recent_head + 1) % 65;
    recent[recent_head] = {k, data};

    if (is_marker(data, k)) begin
      markers++;
      Bench::tx_marker_time[LANE] = $realtime;
      if (locked && !(word == 0 && index == 0)) begin
        Bench::tx_framing_error(LANE, $sformatf("hyperframe marker at basic frame %0d word %0d", index, word));
      end
      locked = 1;
      word = 0;
      index = 0;
    end else if (locked && word == 0 && index == 0) begin
      Bench::tx_framing_error(LANE, "hyperframe marker missing");
      locked = 0;
    end else if (!locked) begin
      found = control_word_index();
      if (found >= 0) begin
        locked = 1;
        word = 0;
        index = found;
      end
    end

    if (locked) begin
      if (word == 0) begin
        word0_cycle = Bench::core_cycle;
        frame_bad = 0;
        if (index != 0 && !(k === 1'b0 && data === {8'h00, 8'(index)})) begin
          Bench::tx_framing_error(LANE, $sformatf("control word %h k %b in basic frame %0d", data, k, index));
          frame_bad = 1;
          locked = 0;
        end
      end else if (word == 1) begin
        if (!(k === 1'b0 && data === 16'h0000)) begin
          Bench::tx_framing_error(LANE, $sformatf("second control word %h k %b in basic frame %0d", data, k, index));
          frame_bad = 1;
          locked = 0;
        end
      end else begin
        if (k !== 1'b0) begin
          Bench::tx_framing_error(LANE, $sformatf("K flag %b on IQ word %0d of basic frame %0d", k, word, index));
          frame_bad = 1;
        end
        block[16*(word - 2) +: 16] = data;
      end
    end

    if (locked) begin
      if (word == 31) begin
        frames++;
        if (!frame_bad) Bench::tx_check_frame(LANE, index, word0_cycle, block);
        word = 0;
        index = (index + 1) % 256;
      end else begin
        word++;
      end
    end
  end
endmodule
