diff --git a/rtl/lane/lane_dl_ingress.sv b/rtl/lane/lane_dl_ingress.sv
index 9910c71..5b68d36 100644
--- a/rtl/lane/lane_dl_ingress.sv
+++ b/rtl/lane/lane_dl_ingress.sv
@@ -49,6 +49,7 @@ module lane_dl_ingress #(
   logic signed [7:0] offset_table [16];
   logic signed [7:0] lo_eff [16];
   logic signed [7:0] hi_eff [16];
+  logic signed [7:0] offset_eff [16];
 
   for (genvar c = 0; c < 16; c++) begin : g_table
     if (c < NUM_AXC) begin : g_used
@@ -61,6 +62,8 @@ module lane_dl_ingress #(
   end
 
   // fold the offset into the window, one cycle behind a change
+  // The slot takes the same registered offset, so that a packet checked in the cycle after a
+  // change is placed by the offset its window was formed with.
   // The first slot stays at least 5 frames ahead. At 3 the writer's first word, which also holds
   // the end of the slot before, was written one clk_tx edge before playout read that slot.
   function automatic logic signed [7:0] lower_bound(input logic signed [7:0] window,
@@ -88,11 +91,13 @@ module lane_dl_ingress #(
       for (int c = 0; c < 16; c++) begin
         lo_eff[c] <= 8'sd5;
         hi_eff[c] <= 8'sd50;
+        offset_eff[c] <= 8'sd0;
       end
     end else begin
       for (int c = 0; c < 16; c++) begin
         lo_eff[c] <= lower_bound($signed(cfg_win_lo), offset_table[c]);
         hi_eff[c] <= upper_bound($signed(cfg_win_hi), offset_table[c]);
+        offset_eff[c] <= offset_table[c];
       end
     end
   end
@@ -170,7 +175,7 @@ module lane_dl_ingress #(
   assign unused_cycle_bits = ^{dl_time[4:0], lt_time[4:0]};
 
   logic signed [7:0] slot_base;
-  assign slot_base = $signed({1'b0, lt_slot}) + offset_table[dl_axc];
+  assign slot_base = $signed({1'b0, lt_slot}) + offset_eff[dl_axc];
 
   // beat accounting
   logic       beat_accept;
@@ -235,12 +240,50 @@ module lane_dl_ingress #(
 
   assign dl_idle = !in_packet && !dl_valid;
 
+  // second look at the lead at the last beat
+  // A packet without gaps at the lower bound of 5 frames ends by cycle 6 of frame first - 4. One
+  // whose gaps on s_axis make it end later is dropped as late, because the writer starts only
+  // after the last beat and could then meet playout on the packet's first words.
+  logic signed [7:0] check_lead;
+  logic signed [7:0] s1_lead;
+  logic signed [7:0] packet_lead;
+  logic [6:0]        lt_slot_last;
+  logic [5:0]        packet_steps;
+  logic              slot_step;
+  logic signed [8:0] end_lead;
+  logic              end_late;
+
+  assign check_lead = check_frames + offset_eff[dl_axc];
+  assign slot_step = lt_slot != lt_slot_last;
+  assign end_lead = 9'(s1_first ? s1_lead : packet_lead) - 9'(packet_steps) - 9'(slot_step);
+  assign end_late = dl_valid && dl_last && !first_beat && packet_accept
+                 && ((end_lead < 9'sd4) || ((end_lead == 9'sd4) && (lt_time[4:0] > 5'd6)));
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      packet_lead <= 8'sd0;
+      lt_slot_last <= 7'd0;
+      packet_steps <= 6'd0;
+    end else begin
+      lt_slot_last <= lt_slot;
+      if (s1_first) begin
+        packet_lead <= s1_lead;
+      end
+      if (first_beat) begin
+        packet_steps <= 6'd0;
+      end else if (slot_step && (packet_steps != 6'd63)) begin
+        packet_steps <= packet_steps + 6'd1;
+      end
+    end
+  end
+
   // decision stage
   logic               s1_check;
   logic               s1_store;
   logic               s1_first;
   logic               s1_last;
   logic               s1_late;
+  logic               s1_end_late;
   logic               s1_early;
   logic [3:0]         s1_axc;
   logic signed [7:0]  s1_frames;
@@ -256,6 +299,8 @@ module lane_dl_ingress #(
       s1_first <= 1'b0;
       s1_last <= 1'b0;
       s1_late <= 1'b0;
+      s1_end_late <= 1'b0;
+      s1_lead <= 8'sd0;
       s1_early <= 1'b0;
       s1_axc <= 4'd0;
       s1_frames <= 8'sd0;
@@ -268,7 +313,9 @@ module lane_dl_ingress #(
       s1_store <= beat_store;
       s1_first <= first_beat && check_accept;
       s1_last <= dl_valid && dl_last && beat_accept;
-      s1_late <= first_beat && check_late;
+      s1_late <= (first_beat && check_late) || end_late;
+      s1_end_late <= end_late;
+      s1_lead <= check_lead;
       s1_early <= first_beat && !check_accept && !check_late;
       s1_axc <= axc_now;
       s1_frames <= check_frames;
@@ -340,22 +387,26 @@ module lane_dl_ingress #(
   logic       s2_push;
   logic [3:0] s2_beats;
   logic       s2_len_ok;
+  logic       s2_end_late;
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       s2_push <= 1'b0;
       s2_beats <= 4'd0;
       s2_len_ok <= 1'b0;
+      s2_end_late <= 1'b0;
     end else begin
       s2_push <= s1_last;
       if (s1_last) begin
         s2_beats <= s1_beats;
         s2_len_ok <= !s1_oversize && (s1_bytes == {1'b0, width_table[s1_axc], 1'b0});
+        s2_end_late <= s1_end_late;
       end
     end
   end
 
-  assign ev_len_err = s2_push && !s2_len_ok;
+  // a packet dropped as late at its last beat is not also counted as a length error
+  assign ev_len_err = s2_push && !s2_len_ok && !s2_end_late;
 
   // packet queue
   // An entry opens at the first beat, so that the writer can prepare the packet while its
@@ -394,7 +445,7 @@ module lane_dl_ingress #(
     end
     if (s2_push) begin
       queue_beats[queue_done[2:0]] <= s2_beats;
-      queue_len_ok[queue_done[2:0]] <= s2_len_ok;
+      queue_len_ok[queue_done[2:0]] <= s2_len_ok && !s2_end_late;
     end
   end
 
diff --git a/rtl/lane/lane_downlink.sv b/rtl/lane/lane_downlink.sv
index 8b8702a..0d6476d 100644
--- a/rtl/lane/lane_downlink.sv
+++ b/rtl/lane/lane_downlink.sv
@@ -155,6 +155,7 @@ module lane_downlink #(
     .set_valid  (done_valid),
     .set_axc    (done_axc),
     .set_first  (done_first),
+    .lt_slot    (lt_slot),
     .tx_slot    (tx_slot),
     .slot_valid (slot_valid)
   );
diff --git a/rtl/lane/lane_playout.sv b/rtl/lane/lane_playout.sv
index 9283e74..062b667 100644
--- a/rtl/lane/lane_playout.sv
+++ b/rtl/lane/lane_playout.sv
@@ -208,8 +208,8 @@ module lane_playout #(
         mem_addr <= field_bit[14:6];
         // Enable a macro only for a 32-bit word that holds the field. The other word of the pair can
         // belong to a slot that the writer fills in the same cycle, and reading it collided there.
-        mem_read[0] <= (b_width != 6'd0) && (field_bit[5:0] < 6'd32);
-        mem_read[1] <= (b_width != 6'd0) && (7'(field_bit[5:0]) + 7'(b_width) > 7'd32);
+        mem_read[0] <= aligned && (b_width != 6'd0) && (field_bit[5:0] < 6'd32);
+        mem_read[1] <= aligned && (b_width != 6'd0) && (7'(field_bit[5:0]) + 7'(b_width) > 7'd32);
         c_shift <= field_bit[5:0];
         c_width <= b_width;
         c_start <= b_start;
@@ -226,10 +226,12 @@ module lane_playout #(
         b_base <= a_base;
         b_offset <= 12'(read_slot) * 12'(a_width);
         // flags of the slot being read change only when it is at least two frames away
-        b_valid <= valid_row[read_slot];
+        // Before the first realignment the play slot is not that of the writer, so nothing is read
+        // and the IQ block stays zero.
+        b_valid <= aligned && valid_row[read_slot];
         mem_addr <= mem_addr + 9'd1;
-        mem_read[0] <= (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd64);
-        mem_read[1] <= (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd96);
+        mem_read[0] <= aligned && (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd64);
+        mem_read[1] <= aligned && (c_width != 6'd0) && (7'(c_shift) + 7'(c_width) > 7'd96);
         f_part <= 90'(e_field) << e_start[4:0];
         f_word <= e_start[8:5];
       end
diff --git a/rtl/lane/lane_slot_valid.sv b/rtl/lane/lane_slot_valid.sv
index b4039f9..e08070a 100644
--- a/rtl/lane/lane_slot_valid.sv
+++ b/rtl/lane/lane_slot_valid.sv
@@ -8,6 +8,7 @@ module lane_slot_valid #(
   input  logic                   set_valid,
   input  logic [3:0]             set_axc,
   input  logic [6:0]             set_first,
+  input  logic [6:0]             lt_slot,
   input  logic [6:0]             tx_slot,
   output logic [NUM_AXC*68-1:0]  slot_valid
 );
@@ -26,23 +27,37 @@ module lane_slot_valid #(
   end
 
   // clear the slot that the transmit side has just left
+  // Until playout has realigned after a reset its slot runs at an offset of its own and would
+  // clear the slots of packets still to be played, so the slot count clears them then. A jump of
+  // the transmit slot at the realignment clears nothing.
   logic [6:0]       tx_slot_last;
-  logic             tx_moved;
+  logic [6:0]       lt_slot_last;
+  logic [6:0]       tx_slot_next;
+  logic [7:0]       slot_gap;
+  logic             tx_near;
+  logic             clear_valid;
+  logic [6:0]       clear_slot;
   logic [SLOTS-1:0] clear_slots;
 
-  assign tx_moved = tx_slot != tx_slot_last;
+  assign tx_slot_next = (tx_slot_last == 7'(SLOTS - 1)) ? 7'd0 : tx_slot_last + 7'd1;
+  assign slot_gap = (tx_slot >= lt_slot) ? 8'(tx_slot - lt_slot) : 8'(tx_slot) + 8'(SLOTS) - 8'(lt_slot);
+  assign tx_near = (slot_gap <= 8'd1) || (slot_gap == 8'(SLOTS - 1));
+  assign clear_valid = tx_near ? (tx_slot == tx_slot_next) : (lt_slot != lt_slot_last);
+  assign clear_slot = tx_near ? tx_slot_last : lt_slot_last;
 
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      clear_slots[s] = tx_moved && (tx_slot_last == 7'(s));
+      clear_slots[s] = clear_valid && (clear_slot == 7'(s));
     end
   end
 
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       tx_slot_last <= 7'd0;
+      lt_slot_last <= 7'd0;
     end else begin
       tx_slot_last <= tx_slot;
+      lt_slot_last <= lt_slot;
     end
   end
 
