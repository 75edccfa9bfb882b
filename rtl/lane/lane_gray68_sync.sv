// Transmit slot synchronizer

module lane_gray68_sync (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic [6:0] slot_gray,
  output logic [6:0] tx_slot
);

  // code of slot 0 is the reflected Gray code of 30
  localparam logic [6:0] GRAY_OF_ZERO = 7'b0010001;
  localparam logic [6:0] CODE_BIAS = 7'd30;

  logic [6:0] gray_sync;

  for (genvar i = 0; i < 7; i++) begin : g_bit
    fhg_sync #(
      .RESET_VALUE (GRAY_OF_ZERO[i])
    ) u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (slot_gray[i]),
      .q     (gray_sync[i])
    );
  end

  // decode and remove the bias
  logic [6:0] code;

  for (genvar i = 0; i < 7; i++) begin : g_decode
    assign code[i] = ^gray_sync[6:i];
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_slot <= 7'd0;
    end else begin
      tx_slot <= code - CODE_BIAS;
    end
  end

endmodule
