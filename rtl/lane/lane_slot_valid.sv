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
  // Until playout has realigned after a reset its slot runs at an offset of its own and would
  // clear the slots of packets still to be played, so the slot count clears them then. A jump of
  // the transmit slot at the realignment clears nothing.
  logic [6:0]       tx_slot_last;
  logic [6:0]       lt_slot_last;
  logic [6:0]       tx_slot_next;
  logic [7:0]       slot_gap;
  logic             tx_near;
  logic             clear_valid;
  logic [6:0]       clear_slot;
  logic [SLOTS-1:0] clear_slots;

  assign tx_slot_next = (tx_slot_last == 7'(SLOTS - 1)) ? 7'd0 : tx_slot_last + 7'd1;
  assign slot_gap = (tx_slot >= lt_slot) ? 8'(tx_slot - lt_slot) : 8'(tx_slot) + 8'(SLOTS) - 8'(lt_slot);
  assign tx_near = (slot_gap <= 8'd1) || (slot_gap == 8'(SLOTS - 1));
  assign clear_valid = tx_near ? (tx_slot == tx_slot_next) : (lt_slot != lt_slot_last);
  assign clear_slot = tx_near ? tx_slot_last : lt_slot_last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_slots[s] = clear_valid && (clear_slot == 7'(s));
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_slot_last <= 7'd0;
      lt_slot_last <= 7'd0;
    end else begin
      tx_slot_last <= tx_slot;
      lt_slot_last <= lt_slot;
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
