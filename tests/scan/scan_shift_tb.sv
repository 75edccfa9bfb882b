// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SCAN_PERIOD = 32.552ns;
  localparam realtime FUNC_PERIOD = 8.138ns;
  localparam int EXTRA = 640;
  localparam int CYCLES = LONGEST + EXTRA;
  localparam int REPORTED = 4;

  logic clk_scan = 1'b0;
  logic clk_func = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Run the functional clocks too: a mux that fails to select clk_scan shifts four times too fast
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
  always #(FUNC_PERIOD / 2) clk_func = ~clk_func;

  `include "scan_dut.svh"

  logic pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  // Fill each chain's pattern from its own xorshift seed
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  initial begin
    int failed;
    $timeformat(-9, 1, " ns", 10);
    make_patterns();
    $display("scan: %s, %0d chains, longest %0d, shifting %0d cycles of clk_scan", DESIGN, CHAINS, LONGEST, CYCLES);

    // Settle the controls before the first edge
    @(negedge clk_scan);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_scan);
      @(negedge clk_scan);

      // Compare each output with the bit shifted in exactly LENGTH edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - LENGTH[chain];
        if (source < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== pattern[chain][source]) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], pattern[chain][source], source);
          end
        end
      end
      if ((cycle + 1) % 200 == 0) begin
        $display("scan: %0d of %0d cycles at %0t", cycle + 1, CYCLES, $realtime);
      end
    end

    // Summarize each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops: %0d bits checked, %0d wrong",
               chain, CLOCK[chain], LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed == 0) begin
      $display("scan-sim %s: PASS (%0d chains)", DESIGN, CHAINS);
    end else begin
      $display("scan-sim %s: FAIL (%0d of %0d chains)", DESIGN, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
