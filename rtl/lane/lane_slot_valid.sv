// Jitter-buffer slot validity

module lane_slot_valid #(
  parameter int NUM_AXC = 16
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   set_valid,
  input  logic [3:0]             set_axc,
  input  logic [6:0]             set_first,
  input  logic [6:0]             tx_slot,
  output logic [NUM_AXC*68-1:0]  slot_valid
);

  localparam int SLOTS = 68;
  localparam int PACKET_SLOTS = 16;

  // slots first..first+15 modulo 68
  logic [SLOTS-1:0] set_slots;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      set_slots[s] = ((7'(s) >= set_first) && (7'(s) <= set_first + 7'(PACKET_SLOTS - 1)))
                  || (8'(s + SLOTS) <= 8'(set_first) + 8'(PACKET_SLOTS - 1));
    end
  end

  // clear the slot that the transmit side has just left
  logic [6:0]       tx_slot_last;
  logic             tx_moved;
  logic [SLOTS-1:0] clear_slots;

  assign tx_moved = tx_slot != tx_slot_last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_slots[s] = tx_moved && (tx_slot_last == 7'(s));
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_slot_last <= 7'd0;
    end else begin
      tx_slot_last <= tx_slot;
    end
  end

  // a set wins over a clear of the same slot
  for (genvar c = 0; c < NUM_AXC; c++) begin : g_container
    logic [SLOTS-1:0] set_row;

    assign set_row = (set_valid && (set_axc == 4'(c))) ? set_slots : '0;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_valid[c*SLOTS +: SLOTS] <= '0;
      end else begin
        slot_valid[c*SLOTS +: SLOTS] <= (slot_valid[c*SLOTS +: SLOTS] & ~clear_slots) | set_row;
      end
    end
  end

endmodule
