diff --git a/model/fhg_model_pkg.sv b/model/fhg_model_pkg.sv
index 0d59593..c9f9347 100644
--- a/model/fhg_model_pkg.sv
+++ b/model/fhg_model_pkg.sv
@@ -16,6 +16,7 @@ package fhg_model_pkg;
   localparam int SLOTS = 68;
   localparam int FRAMES_PER_PACKET = 16;
   localparam int JB_FRAMES = 1024;
+  localparam int UL_GIVE_UP_LAG = 31;
 
   typedef logic [7:0] byte_q_t[$];
 
@@ -352,6 +353,21 @@ package fhg_model_pkg;
       return DL_ACCEPT;
     endfunction
 
+    // Second look at the lead when the last payload beat reaches the lane. A packet without gaps at
+    // the lower bound of 5 frames ends by cycle 6 of frame first - 4 at the latest, and one that
+    // ends later is dropped as late.
+    function bit late_at_last_beat(input longint first_frame, input longint frame, input int phase);
+      longint lead;
+      lead = first_frame - frame;
+      return (lead < 4) || (lead == 4 && phase > 6);
+    endfunction
+
+    // An uplink packet whose copy has not ended is given up once the demapper has completed
+    // UL_GIVE_UP_LAG frames counted from the packet's first frame.
+    function bit ul_given_up(input longint frames_completed);
+      return frames_completed >= UL_GIVE_UP_LAG;
+    endfunction
+
     // first playout frame of an accepted packet (slot = lt_slot + d + offset, slot follows frame)
     function longint first_play_frame(input int lane, input int axc, input longint check_frame, input longint d);
       return check_frame + d + offset[lane][axc];
diff --git a/tb/fhg_bench_pkg.sv b/tb/fhg_bench_pkg.sv
index 629c233..2b65f85 100644
--- a/tb/fhg_bench_pkg.sv
+++ b/tb/fhg_bench_pkg.sv
@@ -10,6 +10,11 @@ package fhg_bench_pkg;
   localparam int LT_SLACK = 4;
   localparam int DL_CHECK_EARLIEST = -3;
   localparam int DL_CHECK_LATEST = 24;
+
+  // The lane sees a packet's last payload beat this many cycles after the bench hands the last
+  // s_axis beat over, on a fabric without other traffic
+  localparam int DL_LAST_EARLIEST = 2;
+  localparam int DL_LAST_LATEST = 8;
   localparam int MAX_PRINTED_ERRORS = 40;
 
   // The synchronized hyperframe tick sets the transmit word counter to the word of local time, and
@@ -37,6 +42,10 @@ package fhg_bench_pkg;
     longint first_cycle;
     longint queued_cycle;
     bit done;
+    int gaps[int];
+    int check_delay;
+    bit deferred;
+    longint play_frame;
 
     function new();
       bytes = {};
@@ -47,6 +56,14 @@ package fhg_bench_pkg;
       first_cycle = -1;
       queued_cycle = -1;
       done = 0;
+      check_delay = -1;
+      deferred = 0;
+      play_frame = 0;
+    endfunction
+
+    // idle cycles on s_axis ahead of a beat
+    function int gap_before(input int beat);
+      return gaps.exists(beat) ? gaps[beat] : 0;
     endfunction
   endclass
 
@@ -156,6 +173,7 @@ package fhg_bench_pkg;
     static bit overruns_allowed[NUM_LANES] = '{default: 0};
     static bit ul_skips_allowed[NUM_LANES] = '{default: 0};
     static longint ul_count_base = 0;
+    static int ul_group_sent[NUM_LANES][longint];
 
     // lane state as the bench has set it
     static bit verbose = 0;
@@ -164,6 +182,9 @@ package fhg_bench_pkg;
     static bit lane_enabled[NUM_LANES];
     static longint lane_disabled_cycle[NUM_LANES] = '{default: 0};
     static bit lane_enable_unsure[NUM_LANES];
+    static bit tx_align_armed[NUM_LANES] = '{default: 0};
+    static longint tx_zero_before[NUM_LANES] = '{default: -1};
+    static int tx_zero_prints[NUM_LANES] = '{default: 0};
 
     static function void fail(input string message);
       errors++;
@@ -427,6 +448,8 @@ package fhg_bench_pkg;
         end
       end
       ul_next[lane][axc] = found + FRAMES_PER_PACKET;
+      if (ul_group_sent[lane].exists(found)) ul_group_sent[lane][found]++;
+      else ul_group_sent[lane][found] = 1;
       ul_seen[flow]++;
       ul_seen_total++;
       ul_lane_bits[lane] += FRAMES_PER_PACKET * w;
@@ -475,6 +498,20 @@ package fhg_bench_pkg;
       bad = 0;
       bits = 0;
       reason = "";
+
+      // zero IQ from a lane enable until playout realigns
+      if (cycle < tx_zero_before[lane] && block != '0) begin
+        if (tx_zero_prints[lane] < 4) fail($sformatf("lane %0d playout: basic frame %0d sent before the realignment carries IQ data", lane, index));
+        else errors++;
+        tx_zero_prints[lane]++;
+      end
+
+      // check every frame from the first one that playout sends aligned
+      if (tx_mode[lane] == TX_SETTLING && tx_align_armed[lane] && lmod(frame, 256) == index && phase <= TX_WORD0_LATEST) begin
+        tx_mode[lane] = TX_STRICT;
+        tx_align_armed[lane] = 0;
+        progress($sformatf("lane %0d playout aligned at basic frame %0d (local frame %0d), every frame checked from here", lane, index, frame));
+      end
       if (lmod(frame, 256) != index) begin
         bad = 1;
         reason = $sformatf("basic frame %0d sent during local frame %0d (index %0d)", index, frame, lmod(frame, 256));
@@ -601,6 +638,12 @@ package fhg_bench_pkg;
       if (!lt_known) return;
       frame_early = frame_abs(cycle + DL_CHECK_EARLIEST);
       frame_late = frame_abs(cycle + DL_CHECK_LATEST);
+
+      // a packet sent alone on the fabric reaches the check after a known delay
+      if (packet.check_delay >= 0) begin
+        frame_early = frame_abs(cycle + packet.check_delay);
+        frame_late = frame_early;
+      end
       verdict_early = model.classify(lane, axc, model.frame_difference(packet.pt_frame, frame_early));
       verdict_late = model.classify(lane, axc, model.frame_difference(packet.pt_frame, frame_late));
       if (verdict_early == verdict_late) begin
@@ -614,8 +657,15 @@ package fhg_bench_pkg;
             model.lane_count[lane].drops_axc[axc].add_exact();
           end
           default: begin
-            if (packet.kind == DL_BAD_LENGTH) model.lane_count[lane].length_errors.add_exact();
-            else model.jb_write(lane, axc, packet.pt_frame + model.offset[lane][axc], packet.pt_frame, 0);
+            if (packet.kind == DL_BAD_LENGTH) begin
+              model.lane_count[lane].length_errors.add_exact();
+            end else if (packet.gaps.size() > 0) begin
+              // decide at the last beat whether gaps have used up the lead
+              packet.deferred = 1;
+              packet.play_frame = packet.pt_frame + model.offset[lane][axc];
+            end else begin
+              model.jb_write(lane, axc, packet.pt_frame + model.offset[lane][axc], packet.pt_frame, 0);
+            end
             dl_note_lead(model.frame_difference(packet.pt_frame, frame_late));
           end
         endcase
@@ -630,6 +680,35 @@ package fhg_bench_pkg;
       end
     endfunction
 
+    // downlink packet with gaps: model the lane's second look at the lead at its last beat
+    static function void dl_last_beat(input FhgDlPacket packet, input longint cycle);
+      bit late_early;
+      bit late_late;
+      int lane;
+      int axc;
+      if (!packet.deferred) return;
+      packet.deferred = 0;
+      lane = packet.lane;
+      axc = packet.axc;
+      late_early = model.late_at_last_beat(packet.play_frame, frame_abs(cycle + DL_LAST_EARLIEST),
+                                           int'(lmod(lt_abs(cycle + DL_LAST_EARLIEST), 32)));
+      late_late = model.late_at_last_beat(packet.play_frame, frame_abs(cycle + DL_LAST_LATEST),
+                                          int'(lmod(lt_abs(cycle + DL_LAST_LATEST), 32)));
+      if (late_early && late_late) begin
+        model.lane_count[lane].drops_late.add_exact();
+        model.lane_count[lane].drops_axc[axc].add_exact();
+        if (verbose) progress($sformatf("lane %0d axc %0d packet for frame %0d ends too late and is dropped", lane, axc, packet.pt_frame));
+      end else if (!late_early && !late_late) begin
+        model.jb_write(lane, axc, packet.play_frame, packet.pt_frame, 0);
+      end else begin
+        progress($sformatf("note: lane %0d axc %0d packet for frame %0d ends at the limit of its lead (last beat in cycle %0d of the frame), outcome left open",
+                           lane, axc, packet.pt_frame, lmod(lt_abs(cycle), 32)));
+        model.lane_count[lane].drops_late.add_maybe();
+        model.lane_count[lane].drops_axc[axc].add_maybe();
+        model.jb_write(lane, axc, packet.play_frame, packet.pt_frame, 1);
+      end
+    endfunction
+
     // build a downlink packet
     static function FhgDlPacket dl_make(input int lane, input int axc, input longint pt_frame, input dl_kind_e kind,
                                            input bit vlan, input int low_bits);
diff --git a/tb/fhg_test_pkg.sv b/tb/fhg_test_pkg.sv
index 5ca11d8..0f73170 100644
--- a/tb/fhg_test_pkg.sv
+++ b/tb/fhg_test_pkg.sv
@@ -54,6 +54,7 @@ package fhg_test_pkg;
     FhgDlPacket queue[$];
     FhgDlPacket current;
     int beat;
+    int hold;
     bit flush;
     int gap_percent;
     FhgRandom random;
@@ -62,6 +63,7 @@ package fhg_test_pkg;
       vif = bench_if;
       current = null;
       beat = 0;
+      hold = 0;
       flush = 0;
       gap_percent = 0;
       random = new(77);
@@ -91,6 +93,7 @@ package fhg_test_pkg;
       if (current != null || queue.size() > 0) return 0;
       current = packet;
       beat = 0;
+      hold = 0;
       present(current, 0);
       return 1;
     endfunction
@@ -119,6 +122,7 @@ package fhg_test_pkg;
           queue.delete();
           current = null;
           beat = 0;
+          hold = 0;
           flush = 0;
           vif.s_axis_tvalid <= 1'b0;
         end else begin
@@ -126,6 +130,7 @@ package fhg_test_pkg;
             s_axis_beats++;
             if (beat == 0) dl_first_beat(current, core_cycle);
             if (vif.s_axis_tlast === 1'b1) begin
+              dl_last_beat(current, core_cycle);
               current.done = 1;
               if (current.queued_cycle >= 0 && core_cycle - current.queued_cycle > dl_queue_wait_max) begin
                 dl_queue_wait_max = core_cycle - current.queued_cycle;
@@ -134,15 +139,23 @@ package fhg_test_pkg;
               beat = 0;
             end else begin
               beat++;
+              hold = current.gap_before(beat);
             end
           end
           if (taken || vif.s_axis_tvalid !== 1'b1) begin
             if (current == null && queue.size() > 0) begin
               current = queue.pop_front();
               beat = 0;
+              hold = current.gap_before(0);
+            end
+            if (current != null && hold > 0) begin
+              hold--;
+              vif.s_axis_tvalid <= 1'b0;
+            end else if (current != null && !(gap_percent > 0 && random.next(100) < gap_percent)) begin
+              present(current, beat);
+            end else begin
+              vif.s_axis_tvalid <= 1'b0;
             end
-            if (current != null && !(gap_percent > 0 && random.next(100) < gap_percent)) present(current, beat);
-            else vif.s_axis_tvalid <= 1'b0;
           end
         end
       end
@@ -683,6 +696,9 @@ package fhg_test_pkg;
       end
     endtask
 
+    // map of a lane in place of the one that bring_up chooses
+    int lane_map[NUM_LANES] = '{default: -1};
+
     // reset, registers, flows, lanes and local time
     // With mixed set, lane 0 takes the spread map and lane 2 the mixed map.
     task bring_up(input logic [3:0] lanes, input bit mixed, input int lt_start, input bit reset_first = 1);
@@ -695,7 +711,7 @@ package fhg_test_pkg;
       reg_expect(REG_ID, ID_VALUE, "ID");
       configure_top(0);
       for (int lane = 0; lane < NUM_LANES; lane++) begin
-        configure_lane(lane, !mixed ? 0 : (lane == 2) ? 1 : (lane == 0) ? 2 : 0);
+        configure_lane(lane, (lane_map[lane] >= 0) ? lane_map[lane] : !mixed ? 0 : (lane == 2) ? 1 : (lane == 0) ? 2 : 0);
         configure_flows(lane);
       end
       flowctx_write(255, 64'd0);
@@ -796,6 +812,7 @@ package fhg_test_pkg;
     bit dl_vlan_every_other = 0;
     bit dl_depth_filter = 0;
     logic [NUM_LANES-1:0] dl_gap_lanes = '0;
+    logic [NUM_LANES-1:0] dl_tick_quiet = '0;
     longint dl_last_frame = -1;
     int dl_backlog_limit = 160;
 
@@ -808,6 +825,12 @@ package fhg_test_pkg;
         if (axc == 3 && lmod(pt_frame / 16, 2) == 1) return 0;
       end
 
+      // no packet checked near a hyperframe tick, where the depth loop may trim
+      if (dl_tick_quiet[lane]) begin
+        send_frame = lmod(pt_frame - dl_lead, 256);
+        if (send_frame >= 240 || send_frame <= 4) return 0;
+      end
+
       // every other packet on axc 0..3, so that slots between packets must play zero
       if (dl_gap_lanes[lane] && axc < 4 && lmod(pt_frame / 16, 2) != axc % 2) return 0;
       return 1;
@@ -823,7 +846,10 @@ package fhg_test_pkg;
       dl_sent++;
     endfunction
 
+    longint dl_last_group = -1;
+
     function void dl_enqueue_group(input longint pt_frame);
+      dl_last_group = pt_frame;
       if (dl_burst_order) begin
         for (int lane = 0; lane < NUM_LANES; lane++) begin
           for (int c = 0; c < NUM_AXC; c++) if (dl_wanted(lane, c, pt_frame)) dl_push(lane, c, pt_frame);
@@ -2321,6 +2347,363 @@ package fhg_test_pkg;
       check_lane_status(4'hF, 4'h0, 4'hF);
     endtask
 
+    // Find the smallest delay from a LANE_ENABLE write, issued at a clk_cfg edge, to a packet
+    // offered on s_axis at which the top passes the packet on to the lane. Runs before traffic.
+    task find_enable_offset(input int lane, output int offset);
+      int low;
+      int high;
+      int middle;
+      bit taken;
+      longint first_offset;
+      bit dummy_taken;
+      longint dummy_offset;
+      lane_enable_unsure[lane] = 1;
+      tx_mode[lane] = TX_OFF;
+      ul_disturb(lane);
+      for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = 0;
+      low = 0;
+      high = 48;
+      offset = -1;
+      while (low <= high) begin
+        middle = (low + high) / 2;
+        toggle_with_packet(lane, 0, -1, dummy_taken, dummy_offset);
+        toggle_with_packet(lane, 1, middle, taken, first_offset);
+        if (taken) begin
+          offset = middle;
+          high = middle - 1;
+        end else begin
+          low = middle + 1;
+        end
+      end
+      if (offset < 0) fail($sformatf("lane %0d: no packet taken within 48 cycles of an enable", lane));
+      progress($sformatf("lane %0d: a packet offered %0d cycles after the enable write is the first one taken", lane, offset));
+
+      // leave the lane enabled with the bench's view clean again
+      lane_enabled[lane] = 1;
+      lane_enable_unsure[lane] = 0;
+      set_lanes(4'hF & ~(4'b0001 << lane));
+      set_lanes(4'hF);
+      phy_relock(4'b0001 << lane, 0.0);
+    endtask
+
+    // Disable a lane at full load, keep it off for off_us, and enable it again tick_lead_frames
+    // basic frames before a hyperframe tick. The lane's last group of downlink packets is offered
+    // again from the first cycle in which the lane takes packets, and later groups follow as usual.
+    // Playout realigns at the tick, and from there every played frame must match the model,
+    // including frames of packets taken before the realignment.
+    task reenable_lane(input int lane, input int enable_offset, input real off_us, input int tick_lead_frames);
+      logic [3:0] mask;
+      longint tick;
+      longint base;
+      longint group;
+      FhgDlPacket packet;
+      mask = 4'hF;
+      mask[lane] = 1'b0;
+      progress($sformatf("lane %0d off for %0.1f us with the other lanes at full load", lane, off_us));
+      set_lanes(mask);
+      wait_us(off_us);
+
+      // wait for the planned lead to the tick and for a quiet fabric between two groups
+      tick = next_tick_cycle();
+      if (tick - core_cycle < 32 * tick_lead_frames + 640) tick += HYPERFRAME_CYCLES;
+      wait_cycle(tick - 32 * tick_lead_frames);
+      for (int i = 0; i < 4000; i++) begin
+        @(posedge vif.clk_core);
+        if (fabric_idle() && lmod(frame_now() + dl_lead, FRAMES_PER_PACKET) inside {[2:12]}) break;
+      end
+
+      // enable, and offer the lane's last group from the first cycle in which it is taken
+      group = dl_last_group;
+      @(posedge vif.clk_cfg);
+      base = core_cycle;
+      fork
+        axil_write(REG_LANE_ENABLE, 32'hF, 4'hF, 1);
+      join_none
+      core_cycles(enable_offset);
+      lane_enabled[lane] = 1;
+      packet = dl_make(lane, 0, group, DL_NORMAL, 0, 21);
+      if (!source.start_now(packet)) fail($sformatf("fabric source busy at the enable of lane %0d", lane));
+      dl_sent++;
+      for (int c = 1; c < NUM_AXC; c++) if (dl_wanted(lane, c, group)) dl_push(lane, c, group);
+      while (write_busy) bus_edge();
+      ul_disturb(lane);
+      for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = (model.width[lane][c] > 0) && ul_flow_enabled[lane * FLOWS_PER_LANE + c];
+      tx_settle(lane);
+      tx_zero_before[lane] = tick;
+      phy_relock(4'b0001 << lane, 0.0);
+      for (int i = 0; i < 400 && !packet.done; i++) @(posedge vif.clk_core);
+      progress($sformatf("lane %0d on: first packet (axc 0, frame %0d) taken %0d cycles after the write, %0d frames before the hyperframe tick",
+                         lane, group, packet.first_cycle - base, (tick - packet.first_cycle) / 32));
+
+      // check every played frame from the realignment at the tick on
+      wait_cycle(tick + 16);
+      tx_align_armed[lane] = 1;
+      wait_cycle(tick + 64 * 32);
+      if (tx_mode[lane] != TX_STRICT) fail($sformatf("lane %0d playout did not realign at the hyperframe tick", lane));
+      tx_align_armed[lane] = 0;
+      tx_zero_before[lane] = -1;
+    endtask
+
+    task test_reenable();
+      int enable_offset[NUM_LANES];
+      watchdog_ns = 800000.0;
+      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
+      for (int lane = 0; lane < NUM_LANES; lane++) find_enable_offset(lane, enable_offset[lane]);
+      dl_run = 1;
+      wait_playout_aligned(4'hF, 80.0);
+      wait_uplink_running(4'hF, 15.0);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        reenable_lane(lane, enable_offset[lane], 24.0, 40);
+        wait_uplink_running(4'hF, 15.0);
+      end
+      check_lane_status(4'hF, 4'h0, 4'hF);
+      check_counters(0);
+      check_uplink_complete();
+    endtask
+
+    // Packets at the lower window bound with gaps on s_axis, in every cycle of the basic frame,
+    // alone and behind a full packet of filler_axc. Each beat after the first waits 1 to 8 cycles
+    // with a chance of one half.
+    task gap_sweep(input int lane, input int axc, input int filler_axc);
+      int lo;
+      int beats;
+      int gaps;
+      lo = model.window_lo(lane, axc);
+      for (int behind = 0; behind < 2; behind++) begin
+        progress($sformatf("lane %0d axc %0d: packets at the lower bound of %0d frames with gaps of 1 to 8 cycles, in each cycle of the basic frame%s",
+                           lane, axc, lo, behind ? $sformatf(", behind a packet of axc %0d", filler_axc) : ""));
+        gaps = 0;
+        for (int phase = 0; phase < 32; phase++) begin
+          FhgDlPacket packet;
+          for (int i = 0; i < 40000; i++) begin
+            @(posedge vif.clk_core);
+            if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == phase) break;
+          end
+          if (behind) begin
+            packet = dl_make(lane, filler_axc, frame_now() + 20, DL_NORMAL, 0, 17);
+            source.queue.push_back(packet);
+            dl_sent++;
+          end
+          packet = dl_make(lane, axc, frame_now() + lo, DL_NORMAL, 0, 17);
+          beats = (packet.bytes.size() + 15) / 16;
+          for (int b = 1; b < beats; b++) begin
+            if (random.next(2) == 1) begin
+              packet.gaps[b] = 1 + random.next(8);
+              gaps += packet.gaps[b];
+            end
+          end
+          source.queue.push_back(packet);
+          dl_sent++;
+        end
+        progress($sformatf("lane %0d axc %0d: %0d gap cycles in 32 packets", lane, axc, gaps));
+      end
+    endtask
+
+    // One packet with a long gap before its last beat, lead_extra frames above the lower bound
+    task long_gap(input int lane, input int axc, input int lead_extra, input int gap);
+      FhgDlPacket packet;
+      int beats;
+      for (int i = 0; i < 40000; i++) begin
+        @(posedge vif.clk_core);
+        if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == MID_FRAME_PHASE) break;
+      end
+      packet = dl_make(lane, axc, frame_now() + model.window_lo(lane, axc) + lead_extra, DL_NORMAL, 0, 17);
+      beats = (packet.bytes.size() + 15) / 16;
+      packet.gaps[beats - 1] = gap;
+      progress($sformatf("lane %0d axc %0d: packet for frame %0d, %0d frames above the lower bound, %0d idle cycles before its last beat",
+                         lane, axc, packet.pt_frame, lead_extra, gap));
+      source.queue.push_back(packet);
+      dl_sent++;
+      for (int i = 0; i < 2000 && !packet.done; i++) @(posedge vif.clk_core);
+    endtask
+
+    // tvalid gaps inside s_axis packets on lanes 3 and 2, whose clk_tx rises just before and just
+    // after clk_core, with the mixed map. Axc 0 (16 bits) and axc 6 (18 bits) carry only the test's
+    // packets, so that slots without one must play zero.
+    task test_gaps();
+      int long_cases[5][3] = '{'{0, 0, 60}, '{0, 1, 60}, '{0, 2, 60}, '{1, 0, 40}, '{0, 10, 200}};
+      int lanes[2] = '{3, 2};
+      watchdog_ns = 400000.0;
+      lane_map[3] = 1;
+      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
+      dl_axc_mask[2] = 8'hBE;
+      dl_axc_mask[3] = 8'hBE;
+      dl_run = 1;
+      wait_playout_aligned(4'hF, 20.0);
+      wait_uplink_running(4'hF, 15.0);
+      foreach (lanes[i]) begin
+        gap_sweep(lanes[i], 0, 1);
+        gap_sweep(lanes[i], 6, 1);
+      end
+      foreach (lanes[i]) begin
+        foreach (long_cases[k]) long_gap(lanes[i], long_cases[k][0], long_cases[k][1], long_cases[k][2]);
+      end
+      wait_us(20.0);
+      check_counters(1);
+      check_uplink_complete();
+    endtask
+
+    // The depth loop's new offset of axc c reaches the lane's check 3 + c cycles after the lane's
+    // hyperframe tick, and a short packet sent alone reaches the check 7 cycles after its first
+    // beat, both counted in local time.
+    localparam int TRIM_FIRST_PHASE = 3;
+    localparam int CHECK_DELAY_ALONE = 7;
+
+    // One packet at the lower bound, checked in the first cycle in which the trimmed offset of its
+    // container is in force. Its window and slot still take the offset from before the trim.
+    task trim_probe(input int lane, input int axc, input longint tick);
+      FhgDlPacket packet;
+      longint first;
+      int d;
+      first = tick + TRIM_FIRST_PHASE + axc - CHECK_DELAY_ALONE;
+      d = model.window_lo(lane, axc);
+      while (core_cycle < first - 1) @(posedge vif.clk_core);
+      packet = dl_make(lane, axc, frame_abs(first + CHECK_DELAY_ALONE) + d, DL_NORMAL, 0, 9);
+      packet.check_delay = CHECK_DELAY_ALONE;
+      if (!source.start_now(packet)) fail($sformatf("fabric source busy ahead of the trim of lane %0d axc %0d", lane, axc));
+      dl_sent++;
+      for (int i = 0; i < 20 && packet.first_cycle < 0; i++) @(posedge vif.clk_core);
+      if (packet.first_cycle != first) fail($sformatf("trim probe of lane %0d axc %0d taken in cycle %0d, planned %0d", lane, axc, packet.first_cycle, first));
+      model.offset[lane][axc] = imax(-32, model.offset[lane][axc] - 1);
+      progress($sformatf("lane %0d axc %0d: packet for frame %0d at the lower bound of %0d frames, checked as the trim takes effect",
+                         lane, axc, packet.pt_frame, d));
+    endtask
+
+    // Depth-loop trims under traffic on lanes 2 and 3 with the mixed map. Every mapped container of
+    // both lanes loops to a target of 0, so each tick lowers its offset by one frame, and no packet
+    // of the scheduler is checked near a tick. At two ticks a packet at the lower bound is checked
+    // in the first cycle of a new offset, on axc 0 (16 bits) of one lane and axc 6 (18 bits) of the
+    // other.
+    task test_trim();
+      int probe_lane[2][2] = '{'{2, 3}, '{3, 2}};
+      int probe_axc[2] = '{0, 6};
+      longint tick;
+      int offset;
+      int trims;
+      watchdog_ns = 400000.0;
+      lane_map[3] = 1;
+      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
+      dl_tick_quiet = 4'hF;
+      dl_run = 1;
+      wait_playout_aligned(4'hF, 20.0);
+      wait_uplink_running(4'hF, 15.0);
+      for (int lane = 2; lane < 4; lane++) begin
+        for (int c = 0; c < NUM_AXC; c++) begin
+          if (model.width[lane][c] > 0) axil_write(lane_addr(lane, LREG_DEPTH + 4 * c), 32'h0000_0100);
+        end
+      end
+      progress("lanes 2 and 3: depth loops on with a target of 0");
+      for (int round = 0; round < 3; round++) begin
+        tick = next_tick_cycle();
+        if (tick - core_cycle < 1000) tick += HYPERFRAME_CYCLES;
+
+        // the first tick only starts the trims, the next two carry a probe each
+        if (round > 0) begin
+          fork
+            trim_probe(probe_lane[round - 1][0], probe_axc[0], tick);
+            begin
+              wait_cycle(tick - 1);
+              trim_probe(probe_lane[round - 1][1], probe_axc[1], tick);
+            end
+          join
+        end
+        wait_cycle(tick + 64);
+
+        // check the trims and take them into the model
+        trims = 0;
+        for (int lane = 2; lane < 4; lane++) begin
+          for (int c = 0; c < NUM_AXC; c++) begin
+            if (model.width[lane][c] == 0) continue;
+            read_offset(lane, c, offset);
+            if (round > 0 && (lane == probe_lane[round - 1][0] && c == probe_axc[0] || lane == probe_lane[round - 1][1] && c == probe_axc[1])) begin
+              if (offset != model.offset[lane][c]) fail($sformatf("lane %0d axc %0d offset %0d after the tick, expected %0d", lane, c, offset, model.offset[lane][c]));
+            end else begin
+              if (offset != model.offset[lane][c] - 1) fail($sformatf("lane %0d axc %0d offset %0d after the tick, expected %0d", lane, c, offset, model.offset[lane][c] - 1));
+              model.offset[lane][c] = offset;
+            end
+            trims_lo[lane] += 1;
+            trims_hi[lane] += 1;
+            trims++;
+          end
+        end
+        progress($sformatf("hyperframe tick: %0d trims on lanes 2 and 3", trims));
+      end
+      wait_us(20.0);
+      check_counters(1);
+      check_uplink_complete();
+    endtask
+
+    // A frame's last word at the PHY pins reaches the uplink reader's count of completed frames
+    // 22 to 23 cycles later on lane 2 (demapper, Gray crossing and the count's own flop)
+    localparam int UL_FRAME_SEEN_DELAY = 23;
+
+    function int ul_group_count(input int lane, input longint first_frame);
+      return ul_group_sent[lane].exists(first_frame) ? ul_group_sent[lane][first_frame] : 0;
+    endfunction
+
+    // Hold m_axis from frame 3 of a group until the group after next has reached the give-up lag,
+    // and release it a few cycles later. Each lane in turn runs alone with the mixed map. While
+    // m_axis is held the reader waits on container 0 (16 bits) of that group, a copy that would
+    // end well inside the next frame, so a reader that gave up one frame late would send it.
+    task test_giveup();
+      int mapped;
+      longint group;
+      longint held_group;
+      longint seen_cycle;
+      longint expected;
+      logic [31:0] overruns;
+      int release_offset[2] = '{4, 10};
+      watchdog_ns = 800000.0;
+      for (int lane = 0; lane < NUM_LANES; lane++) lane_map[lane] = 1;
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        sink.stall_left = 0;
+        bring_up(4'b0001 << lane, 0, 5 * HYPERFRAME_CYCLES - 300);
+        wait_uplink_running(4'b0001 << lane, 40.0);
+        overruns_allowed[lane] = 1;
+        ul_skips_allowed[lane] = 1;
+        mapped = 0;
+        for (int c = 0; c < NUM_AXC; c++) mapped += ul_expected[lane][c];
+        expected = 0;
+        for (int round = 0; round < 2; round++) begin
+          for (int i = 0; i < 4000 && !(phy_last_index[lane] >= 0 && phy_last_index[lane] % FRAMES_PER_PACKET == 3); i++) @(posedge vif.clk_core);
+          group = phy_next_seq[lane] - 4;
+          held_group = group + 2 * FRAMES_PER_PACKET;
+          sink.stall_left = 1000000;
+          progress($sformatf("lane %0d: m_axis held from frame %0d, to be released %0d cycles after the group of frame %0d has reached the give-up lag",
+                             lane, group + 3, release_offset[round], held_group));
+
+          // release a few cycles after the count of completed frames reaches the lag
+          while (phy_next_seq[lane] <= held_group + UL_GIVE_UP_LAG - 1) @(posedge vif.clk_core);
+          seen_cycle = hist_last_cycle[lane][int'(lmod(held_group + UL_GIVE_UP_LAG - 1, HISTORY))] + UL_FRAME_SEEN_DELAY;
+          wait_cycle(seen_cycle + release_offset[round]);
+          sink.stall_left = 0;
+          wait_us(12.0);
+
+          // check the held group and the next one, and count what the reader gave up
+          if (!model.ul_given_up(UL_GIVE_UP_LAG)) fail("model does not give up a packet at the lag");
+          if (ul_group_count(lane, held_group) != 0) begin
+            fail($sformatf("lane %0d: %0d packets of frames %0d.. sent, after the reader reached the give-up lag of %0d frames",
+                           lane, ul_group_count(lane, held_group), held_group, UL_GIVE_UP_LAG));
+          end
+          if (ul_group_count(lane, held_group + FRAMES_PER_PACKET) != mapped) begin
+            fail($sformatf("lane %0d: %0d of %0d packets of frames %0d.. sent after the release",
+                           lane, ul_group_count(lane, held_group + FRAMES_PER_PACKET), mapped, held_group + FRAMES_PER_PACKET));
+          end
+          for (longint g = group - FRAMES_PER_PACKET; g <= held_group; g += FRAMES_PER_PACKET) expected += mapped - ul_group_count(lane, g);
+          progress($sformatf("lane %0d: packets sent of the groups of frames %0d to %0d: %0d %0d %0d %0d", lane, group - FRAMES_PER_PACKET, held_group,
+                             ul_group_count(lane, group - FRAMES_PER_PACKET), ul_group_count(lane, group), ul_group_count(lane, held_group - FRAMES_PER_PACKET),
+                             ul_group_count(lane, held_group)));
+        end
+
+        // every packet not sent is counted once
+        axil_read(lane_addr(lane, LREG_UL_OVERRUNS), overruns);
+        progress($sformatf("lane %0d: UL_OVERRUNS %0d, expected %0d", lane, overruns, expected));
+        if (longint'(overruns) != expected) fail($sformatf("lane %0d UL_OVERRUNS reads %0d, expected %0d", lane, overruns, expected));
+        check_counters(0);
+        check_uplink_complete();
+      end
+    endtask
+
     // time from a clk_core rising edge to the next rising edge of a lane's clk_tx
     task measure_tx_phase(input int lane, output real phase_ns);
       realtime core_edge;
@@ -2372,29 +2755,88 @@ package fhg_test_pkg;
       if ($value$plusargs("tx_phase_ns=%f", tx_phase_ns)) begin
         for (int lane = 0; lane < NUM_LANES; lane++) shift_tx_clock(lane, tx_phase_ns);
       end
+      // +test= names one test, or several in turn separated by commas; a test may carry its lane
+      // after a colon (restart:2). Each test of a sequence starts from a chip reset in bring_up,
+      // with the knobs that tests set back at their defaults, and has its own watchdog.
+      split_tests(test_name);
       fork
         begin
-          #(watchdog_ns);
-          if (!finished) begin
-            fail($sformatf("watchdog: test %s still running after %0t ns", test_name, watchdog_ns));
-            finish_run();
+          while (!finished) begin
+            #(1000.0);
+            if (!finished && $realtime - test_started > watchdog_ns) begin
+              fail($sformatf("watchdog: test %s still running after %0t ns", test_now, watchdog_ns));
+              finish_run();
+            end
           end
         end
       join_none
-      case (test_name)
-        "workload": test_workload();
-        "restart": test_restart(test_lane);
-        "resets": test_resets();
-        "disable": test_disable();
-        "window": test_window();
-        "burst": test_burst();
-        "depth": test_depth();
-        "regs": test_regs();
-        "los": test_los();
-        default: fail($sformatf("unknown test %s", test_name));
-      endcase
+      foreach (sequence_tests[i]) begin
+        if (i > 0) test_knobs_default();
+        test_now = sequence_tests[i];
+        test_started = $realtime;
+        if (sequence_tests.size() > 1) progress($sformatf("test %s lane %0d of the sequence %s", test_now, sequence_lanes[i], test_name));
+        case (test_now)
+          "workload": test_workload();
+          "restart": test_restart(sequence_lanes[i]);
+          "resets": test_resets();
+          "disable": test_disable();
+          "window": test_window();
+          "burst": test_burst();
+          "depth": test_depth();
+          "regs": test_regs();
+          "los": test_los();
+          "reenable": test_reenable();
+          "gaps": test_gaps();
+          "trim": test_trim();
+          "giveup": test_giveup();
+          default: fail($sformatf("unknown test %s", test_now));
+        endcase
+      end
       finish_run();
     endtask
+
+    // The tests of +test=, in order, each with its lane (+lane= where none is given)
+    string sequence_tests[$];
+    int sequence_lanes[$];
+    string test_now = "";
+    realtime test_started = 0.0;
+
+    function void split_tests(input string text);
+      string item;
+      int colon;
+      int lane;
+      sequence_tests.delete();
+      sequence_lanes.delete();
+      item = "";
+      for (int i = 0; i <= text.len(); i++) begin
+        if (i == text.len() || text[i] == ",") begin
+          colon = -1;
+          for (int k = 0; k < item.len(); k++) if (item[k] == ":") colon = k;
+          lane = test_lane;
+          if (colon >= 0) begin
+            lane = item.substr(colon + 1, item.len() - 1).atoi();
+            item = item.substr(0, colon - 1);
+          end
+          sequence_tests.push_back(item);
+          sequence_lanes.push_back(lane);
+          item = "";
+        end else begin
+          item = {item, text.substr(i, i)};
+        end
+      end
+    endfunction
+
+    // Knobs that single tests set, back at their declared values before the next test of a sequence
+    function void test_knobs_default();
+      watchdog_ns = 400000.0;
+      dl_tick_quiet = '0;
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        lane_map[lane] = -1;
+        dl_axc_mask[lane] = '1;
+        overruns_allowed[lane] = 0;
+        ul_skips_allowed[lane] = 0;
+      end
+    endfunction
   endclass
 
 endpackage
