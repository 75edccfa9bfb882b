// Free-running bench clock

`timescale 1ns/1ps

module fhg_clock_source #(
  parameter int ID = 0,
  parameter real START_NS = 1.0
) (
  output logic clk
);
  import fhg_bench_pkg::*;

  realtime next_edge;

  // keep edges on an absolute grid so that a period offset of a few ppm accumulates
  initial begin
    clk = 1'b0;
    next_edge = START_NS;
    forever begin
      if (!Bench::clock_running[ID]) begin
        clk = 1'b0;
        while (!Bench::clock_running[ID]) #(1.0);
        next_edge = $realtime + Bench::clock_period[ID] / 2.0;
      end
      #(next_edge - $realtime);
      if (Bench::clock_running[ID]) clk = ~clk;
      next_edge = next_edge + Bench::clock_period[ID] / 2.0;
    end
  end
endmodule
