// Jitter-buffer slot validity

module lane_slot_valid #(
  parameter int NUM_AXC = 16
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   set_valid,
  input  logic [3:0]             set_axc,
  input  logic [6:0]             set_first,
  input  logic [6:0]             lt_slot,
  input  logic [6:0]             tx_slot,
  input  logic                   tx_tracking,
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

  // clear each slot once playout has left it
  // The pointer trails the transmit slot while the transmit side tracks local time, and the slot
  // count otherwise, so a stopped clk_tx leaves no slot set. It clears up to two slots behind its
  // leader, one a cycle, and jumps over a larger gap without clearing, because the writer may
  // already have set those slots again for their next round.
  logic [6:0]       leader_slot;
  logic [6:0]       clear_next;
  logic [6:0]       clear_after;
  logic [6:0]       clear_gap;
  logic [SLOTS-1:0] clear_slots;

  assign leader_slot = tx_tracking ? tx_slot : lt_slot;
  assign clear_gap = (leader_slot >= clear_next) ? leader_slot - clear_next : leader_slot + 7'(SLOTS) - clear_next;
  assign clear_after = (clear_next == 7'(SLOTS - 1)) ? 7'd0 : clear_next + 7'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_next <= 7'd0;
      clear_slots <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        clear_slots[s] <= ((clear_gap == 7'd1) || (clear_gap == 7'd2)) && (clear_next == 7'(s));
      end
      if ((clear_gap == 7'd1) || (clear_gap == 7'd2)) begin
        clear_next <= clear_after;
      end else if ((clear_gap >= 7'd3) && (clear_gap <= 7'(SLOTS - 3))) begin
        clear_next <= leader_slot;
      end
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
