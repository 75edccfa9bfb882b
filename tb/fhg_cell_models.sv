// Kit cell models for simulation

`timescale 1ns/1ps

// integrated clock gate: enable latch open while CLK is low
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// two-input multiplexer
module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule
