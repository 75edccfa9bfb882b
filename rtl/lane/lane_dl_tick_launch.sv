// Hyperframe tick launch toward clk_tx

module lane_dl_tick_launch (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       lt_hf_tick,
  input  logic [6:0] lt_slot,
  output logic       hf_toggle,
  output logic [6:0] hf_slot
);

  // the snapshot stays put for a whole hyperframe, long after the toggle settles
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hf_toggle <= 1'b0;
      hf_slot <= 7'd0;
    end else if (lt_hf_tick) begin
      hf_toggle <= !hf_toggle;
      hf_slot <= lt_slot;
    end
  end

endmodule
