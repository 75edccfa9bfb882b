// Transmit alignment tests

    // Expect zero IQ on the lanes up to the hyperframe tick and an aligned playout from basic
    // frame 1 on, with every played frame checked. Set tx_zero_before only once the frame that
    // straddles a clk_tx stop or a step of local time has been decoded. BF 0 carries zero IQ from
    // the realignment on, also when playout's counters were still in phase and sent its marker, as
    // after a stop of a whole number of hyperframes, so the check is armed after BF 0 is decoded.
    task expect_realign(input logic [3:0] lanes, input longint tick);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) tx_zero_before[lane] = tick;
      end
      wait_cycle(tick + 48);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) tx_align_armed[lane] = 1;
      end
      wait_cycle(tick + 64 * 32);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) begin
          if (tx_mode[lane] != TX_STRICT) fail($sformatf("lane %0d playout did not realign at the hyperframe tick in cycle %0d", lane, tick));
          tx_align_armed[lane] = 0;
          tx_zero_before[lane] = -1;
        end
      end
    endtask

    // tick at least min_frames basic frames ahead
    function longint tick_after(input int min_frames);
      longint tick;
      tick = next_tick_cycle();
      while (tick - core_cycle < 32 * min_frames) tick += HYPERFRAME_CYCLES;
      return tick;
    endfunction

    // realignment after a lane enable

    // Find basic frame 1 of the realigned hyperframe in the lane's recorded words, by the control
    // words of BF 1 to 3, and compare each of its fields with the model.
    task check_first_frame(input int lane, input longint tick);
      int found;
      int words;
      longint cycle;
      longint frame;
      int phase;
      logic [479:0] block;
      logic [59:0] got;
      logic [59:0] want;
      bit dont_care;
      bit from_packet;
      int checked;
      found = -1;
      words = tx_record_word[lane].size();
      for (int i = 0; i + 65 < words; i++) begin
        if (tx_record_cycle[lane][i] > tick && tx_record_word[lane][i] === {1'b0, 16'h0001} && tx_record_word[lane][i + 1] === 17'h0
            && tx_record_word[lane][i + 32] === {1'b0, 16'h0002} && tx_record_word[lane][i + 64] === {1'b0, 16'h0003}) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("lane %0d: basic frame 1 after the tick in cycle %0d not found on the PHY port", lane, tick));
        return;
      end
      for (int w = 0; w < 30; w++) block[16*w +: 16] = tx_record_word[lane][found + 2 + w][15:0];
      cycle = tx_record_cycle[lane][found];
      frame = frame_abs(cycle);
      phase = int'(lmod(lt_abs(cycle) + 8, 32)) - 8;
      if (lmod(frame, 256) != 1 || phase > TX_WORD0_LATEST) begin
        fail($sformatf("lane %0d: basic frame 1 of the realigned hyperframe sent during local frame %0d at phase %0d", lane, frame, phase));
        return;
      end
      checked = 0;
      for (int c = 0; c < NUM_AXC; c++) begin
        if (model.width[lane][c] > 0) begin
          got = field_of(block, model.start[lane][c], model.width[lane][c]);
          model.expected_field(lane, c, frame, want, dont_care, from_packet);
          if (!from_packet) begin
            fail($sformatf("lane %0d axc %0d: no accepted packet covers frame %0d, basic frame 1 of the realigned hyperframe", lane, c, frame));
          end else if (!dont_care) begin
            checked++;
            if (got !== want) begin
              fail($sformatf("lane %0d playout: axc %0d frame %0d (basic frame 1 after the realignment) played %h, expected %h%s",
                             lane, c, frame, got, want, played_source(lane, c, frame, got)));
            end
          end
        end
      end
      progress($sformatf("lane %0d: basic frame 1 of the realigned hyperframe (local frame %0d) checked on %0d containers", lane, frame, checked));
    endtask

    // Enable all lanes 44 to 50 frames before a tick, a few cycles into the frame, and offer at once
    // a packet per container for frames cur + 16, cur + 32 and cur + 48. The first group is played
    // before the realignment and the others cover BF 1 of the realigned hyperframe.
    task test_realign();
      int lead_frames[3] = '{44, 47, 50};
      int lead_cycles[3] = '{3, 17, 26};
      longint tick;
      longint cur;
      watchdog_ns = 400000.0;
      bring_up(4'h0, 0, 5 * HYPERFRAME_CYCLES - 300);
      for (int round = 0; round < 3; round++) begin
        // turn the lanes off one at a time, as the uplink check expects
        if (round > 0) begin
          for (int lane = 0; lane < NUM_LANES; lane++) set_lanes(4'hF << (lane + 1));
          core_cycles(10);
        end
        tick = tick_after(lead_frames[round] + 4);
        wait_cycle(tick - 32 * lead_frames[round] - lead_cycles[round]);
        set_lanes(4'hF);
        phy_relock(4'hF, 0.0);
        cur = frame_now();
        for (int g = 1; g <= 3; g++) begin
          for (int c = 0; c < NUM_AXC; c++) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              FhgDlPacket packet;
              packet = dl_make(lane, c, cur + 16 * g, DL_NORMAL, 0, 0);
              source.queue.push_back(packet);
              dl_sent++;
            end
          end
        end
        progress($sformatf("round %0d: lanes on %0d frames before the tick, 96 packets for frames %0d, %0d and %0d offered",
                           round, (tick - core_cycle) / 32, cur + 16, cur + 32, cur + 48));
        wait_cycle(tick - 64);
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          tx_record_word[lane].delete();
          tx_record_cycle[lane].delete();
          tx_record_on[lane] = 1;
        end
        fork
          expect_realign(4'hF, tick);
          begin
            wait_cycle(tick + 5 * 32);
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              tx_record_on[lane] = 0;
              check_first_frame(lane, tick);
            end
          end
        join
      end
      wait_uplink_running(4'hF, 15.0);
      check_counters(1);
      check_uplink_complete();
    endtask

    // clk_tx stops

    // Stop a lane's clk_tx for a number of basic frames and a fraction of a clk_core period, and
    // return the clk_core cycle at which it runs again.
    task stop_tx_clock(input int lane, input int frames, input real extra_ns, output longint restart_cycle);
      progress($sformatf("lane %0d: clk_tx stopped for %0d frames", lane, frames));
      tx_settle(lane);
      clock_running[4 + lane] = 0;
      #(real'(frames) * 32.0 * period_ns + extra_ns);
      clock_running[4 + lane] = 1;
      restart_cycle = core_cycle;
      progress($sformatf("lane %0d: clk_tx running again", lane));
    endtask

    // After a stop, zero IQ until the next tick and an aligned playout from it on
    task stop_and_realign(input int lane, input int frames, input real extra_ns);
      longint restart_cycle;
      stop_tx_clock(lane, frames, extra_ns, restart_cycle);
      wait_cycle(restart_cycle + 40);
      expect_realign(4'b0001 << lane, next_tick_cycle());
    endtask

    // clk_tx stops with every lane at full load: stops of 68 n frames less 0 or 1 that end
    // before the next tick, six stops of 38 and 106 frames with leads of 18 to 46 frames, and stops
    // of 68 k + 5 and 68 k + 40 frames with no packets for the lane that end 4 frames before a tick.
    task test_txstop();
      int multiple[NUM_LANES] = '{68, 67, 136, 135};
      int repeat_frames[6] = '{38, 106, 38, 106, 38, 106};
      int repeat_lead[6] = '{30, 46, 18, 40, 24, 34};
      int empty_frames[2] = '{73, 108};
      longint tick;
      watchdog_ns = 2500000.0;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // stop each lane's clk_tx for a multiple of 68 frames, less 0 or 1, from just after a tick
      tick = tick_after(2);
      wait_cycle(tick + 3 * 32);
      progress("clk_tx stops of 68, 67, 136 and 135 frames from just after a tick");
      fork
        stop_and_realign(0, multiple[0], 1.7);
        stop_and_realign(1, multiple[1], 3.9);
        stop_and_realign(2, multiple[2], 5.3);
        stop_and_realign(3, multiple[3], 0.6);
      join

      // stop lane 3 six times while the leads change
      for (int i = 0; i < 6; i++) begin
        dl_lead = repeat_lead[i];
        progress($sformatf("downlink groups queued %0d frames ahead", dl_lead));
        core_cycles(32 * (20 + 7 * i));
        stop_and_realign(3, repeat_frames[i], 0.9 * real'(i));
      end
      dl_lead = 30;

      // stop lane 2 with no packets for it, ending 4 frames before a tick
      foreach (empty_frames[i]) begin
        tick = tick_after(empty_frames[i] + 60);
        wait_cycle(tick - 32 * (empty_frames[i] + 24));
        dl_axc_mask[2] = '0;
        progress("lane 2: no more downlink packets");
        wait_cycle(tick - 32 * (empty_frames[i] + 4));
        stop_and_realign(2, empty_frames[i], 2.1);
        dl_axc_mask[2] = '1;
      end
      wait_us(3.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(1);
      check_uplink_complete();
    endtask

    // steps of local time

    // Frame pulse that loads local time step cycles below its value at the pulse, at a phase
    // where the loaded value has land in bits [4:0]
    task step_local_time(input int step, input int land);
      longint pulse_cycle;
      int value;
      pulse_cycle = core_cycle + 120;
      while (lmod(longint'(lt24(pulse_cycle + 1)) - step, 32) != land) pulse_cycle++;
      value = int'(lmod(longint'(lt24(pulse_cycle + 1)) - step, LT_MODULUS));
      axil_write(REG_PULSE_OFFSET, 32'(value % CYCLES_PER_RADIO_FRAME));
      if (core_cycle >= pulse_cycle) fail("frame pulse planned too close");
      while (core_cycle < pulse_cycle) @(posedge vif.clk_core);
      vif.tu_tod <= {32'h0000_0003, 29'd0, 3'(value / CYCLES_PER_RADIO_FRAME)};
      vif.tu_frame_pulse <= 1'b1;
      lt_reload(core_cycle + 1, value);
      @(posedge vif.clk_core);
      vif.tu_frame_pulse <= 1'b0;
      progress($sformatf("frame pulse: local time stepped back by %0d cycles to %0d", step, value));
    endtask

    // containers 0 and 1 of w0 and w1 bits at the start of the IQ block, 60-bit containers after
    task configure_start_map(input int lane, input int w0, input int w1);
      for (int c = 0; c < NUM_AXC; c++) begin
        model.width[lane][c] = (c == 0) ? w0 : (c == 1) ? w1 : 60;
        model.start[lane][c] = (c == 0) ? 0 : (c == 1) ? w0 : 60 * (c - 1);
        axil_write(lane_addr(lane, LREG_MAP + 4 * c), {10'd0, 6'(model.width[lane][c]), 7'd0, 9'(model.start[lane][c])});
      end
    endtask

    // Steps of local time at a frame pulse with the lanes aligned: steps of 22 to 29 cycles back,
    // one within a frame and one into the frame before, each followed by packets at the lower bound
    // of 5 frames in every cycle of the frame on every lane, then three steps of 13 to 16 cycles
    // under full load, with every other packet of axc 0 to 3 left out.
    task test_ltstep();
      int w0[NUM_LANES] = '{16, 18, 24, 30};
      int w1[NUM_LANES] = '{30, 28, 20, 16};
      int big_step[2] = '{22, 29};
      int big_land[2] = '{6, 27};
      int small_step[3] = '{13, 16, 14};
      int small_land[3] = '{9, 2, 14};
      longint tick;
      watchdog_ns = 2500000.0;
      bring_up(4'h0, 0, 5 * HYPERFRAME_CYCLES - 300);
      for (int lane = 0; lane < NUM_LANES; lane++) configure_start_map(lane, w0[lane], w1[lane]);
      set_lanes(4'hF);
      phy_relock(4'hF, 0.0);
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // step back by 22 and 29 cycles, then send packets at the lower bound
      for (int i = 0; i < 2; i++) begin
        tick = tick_after(2);
        wait_cycle(tick + 4 * 32);
        for (int lane = 0; lane < NUM_LANES; lane++) tx_settle(lane);
        step_local_time(big_step[i], big_land[i]);
        core_cycles(40);
        tick = next_tick_cycle();
        fork
          expect_realign(4'hF, tick);
          begin
            progress("packets at the lower bound in each cycle of the frame on every lane");
            for (int phase = 0; phase < 32; phase++) begin
              for (int lane = 0; lane < NUM_LANES; lane++) begin
                for (int c = 0; c < 2; c++) dl_send_relative(lane, c, model.window_lo(lane, c), phase);
              end
            end
          end
        join
      end

      // step back three times by 13 to 16 cycles under full load, with empty slots
      dl_gap_lanes = 4'hF;
      dl_run = 1;
      tick = tick_after(2);
      wait_cycle(tick + 4 * 32);
      for (int lane = 0; lane < NUM_LANES; lane++) tx_settle(lane);
      for (int i = 0; i < 3; i++) begin
        step_local_time(small_step[i], small_land[i]);
        core_cycles(32 * (3 + 2 * i));
      end
      tick = next_tick_cycle();
      expect_realign(4'hF, tick);
      wait_cycle(tick + 128 * 32);
      dl_gap_lanes = '0;
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(1);
      check_uplink_complete();
    endtask

    // depth loop through a clk_tx stop

    // The fabric source takes at most 9 frames for a group of 32 packets, so a group queued in
    // frame f has been written by the end of frame f + 10 and the next one starts in frame f + 16.
    localparam int GROUP_WRITTEN_FRAMES = 11;

    // clk_tx stop of the depth-loop test and its first frame within the hyperframe
    localparam int DEPTH_STOP_FRAMES = 1024;
    localparam int DEPTH_STOP_START_FRAME = 145;

    int loop_target[NUM_LANES][NUM_AXC];
    int trim_step[NUM_LANES][NUM_AXC];

    // wait for the start of the first frame after the writes of a downlink group
    task wait_group_written();
      while (lmod(lt_abs(core_cycle) + 1, 32) != 0) @(posedge vif.clk_core);
      while (lmod(frame_now() + dl_lead, FRAMES_PER_PACKET) != GROUP_WRITTEN_FRAMES) core_cycles(32);
    endtask

    // Set the trims that a tick will make on the lanes from their last measured depths, and list
    // the depths when a label is given
    task read_steps(input logic [3:0] lanes, input string when = "");
      logic [31:0] value;
      int depth;
      string text;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!lanes[lane]) continue;
        text = "";
        for (int c = 0; c < NUM_AXC; c++) begin
          axil_read(lane_addr(lane, LREG_DEPTH + 4 * c), value);
          depth = int'(value[22:16]);
          trim_step[lane][c] = (depth > loop_target[lane][c]) ? -1 : (depth < loop_target[lane][c]) ? 1 : 0;
          text = {text, $sformatf(" %0d", depth)};
        end
        if (when != "") progress($sformatf("lane %0d %s: depths%s", lane, when, text));
      end
    endtask

    // Read the depths of lanes whose packets leave out the groups next to a tick, after the last
    // group before that tick has been written.
    task measure_steps(input logic [3:0] lanes, input longint tick, input string when = "");
      wait_cycle(tick - 32 * 24);
      wait_group_written();
      read_steps(lanes, when);
      if (core_cycle >= tick - 16) fail($sformatf("depth registers read too late for the hyperframe tick in cycle %0d", tick));
    endtask

    // Compare every lane's TRIMS and OFFSET registers with the bench, then take the registers into
    // the bench so that each tick is judged on its own trims.
    task check_loops(input string when);
      logic [31:0] value;
      int offset;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        axil_read(lane_addr(lane, LREG_TRIMS), value);
        if (longint'(value) < trims_lo[lane] || longint'(value) > trims_hi[lane]) begin
          fail($sformatf("lane %0d TRIMS reads %0d %s, expected %0d..%0d", lane, value, when, trims_lo[lane], trims_hi[lane]));
          trims_lo[lane] = value;
          trims_hi[lane] = value;
        end
        for (int c = 0; c < NUM_AXC; c++) begin
          read_offset(lane, c, offset);
          if (offset != model.offset[lane][c]) begin
            fail($sformatf("lane %0d axc %0d offset %0d %s, expected %0d", lane, c, offset, when, model.offset[lane][c]));
            model.offset[lane][c] = offset;
          end
        end
      end
    endtask

    // Take the expected trims into the bench at the tick, before the next packet is checked, and
    // check the registers once the scan is over. Return the number of trims on the given lane.
    task expect_trims(input longint tick, input int lane, input string when, output int trims);
      int other_trims;
      wait_cycle(tick);
      trims = 0;
      other_trims = 0;
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int c = 0; c < NUM_AXC; c++) begin
          if (trim_step[l][c] != 0) begin
            model.offset[l][c] = imax(-32, imin(31, model.offset[l][c] + trim_step[l][c]));
            trims_lo[l]++;
            trims_hi[l]++;
            if (l == lane) trims++;
            else other_trims++;
          end
          trim_step[l][c] = 0;
        end
      end
      wait_cycle(tick + 64);
      check_loops($sformatf("after the tick in cycle %0d %s", tick, when));
      progress($sformatf("tick in cycle %0d %s: %0d trims expected on lane %0d and %0d on the other lanes", tick, when, trims, lane, other_trims));
    endtask

    // list the last measured depths of a lane
    task print_depths(input int lane, input string when);
      logic [31:0] value;
      string text;
      text = "";
      for (int c = 0; c < NUM_AXC; c++) begin
        axil_read(lane_addr(lane, LREG_DEPTH + 4 * c), value);
        text = {text, $sformatf(" %0d", value[22:16])};
      end
      progress($sformatf("lane %0d %s: depths%s", lane, when, text));
    endtask

    // Depth loops on every container of every lane, each target at its measured depth, then clk_tx
    // of one lane stopped for 1,024 frames from the middle of frame 145 of a hyperframe and run
    // again. A depth can be one frame off for a single group in each cycle of 17 groups against
    // the 68-slot ring, so the trims at each tick are predicted from the depths read after the last
    // group before it. The packets of the groups next to a tick are left out for that, except on
    // the stopped lane from the stop to the realignment, which runs at full load. The stop comes
    // half a frame before the next group, so no packet is written before the lane sees it. The
    // first tick of the stop may trim by the depths measured before the stop. No later tick up to
    // the realignment may trim, because no depth is measured against a frozen or unaligned
    // transmit slot, and the scan at the realignment tick comes before the transmit side is
    // aligned again. Targets one frame off are then set on the stopped lane, and the next tick
    // must trim it by the depths measured since the realignment.
    task test_trimstop(input int lane);
      logic [3:0] others;
      logic [31:0] value;
      longint tick;
      longint restart_cycle;
      int trims;
      int errors_before;
      string text;
      watchdog_ns = 700000.0;
      others = 4'hF & ~(4'b0001 << lane);
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      dl_tick_quiet = 4'hF;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // set each target to the depth measured after a group, and turn the loops on
      for (int l = 0; l < NUM_LANES; l++) begin
        wait_group_written();
        text = "";
        for (int c = 0; c < NUM_AXC; c++) begin
          axil_read(lane_addr(l, LREG_DEPTH + 4 * c), value);
          loop_target[l][c] = int'(value[22:16]);
          axil_write(lane_addr(l, LREG_DEPTH + 4 * c), {23'd0, 1'b1, 1'b0, 7'(loop_target[l][c])});
          text = {text, $sformatf(" %0d", loop_target[l][c])};
        end
        progress($sformatf("lane %0d: depth loops on, targets at the measured depths%s", l, text));
      end

      // one tick with the loops settled
      tick = tick_after(30);
      measure_steps(4'hF, tick);
      expect_trims(tick, lane, "with the loops settled", trims);

      // read the stopped lane's depths after the last group before the stop
      wait_cycle(tick + 32 * (DEPTH_STOP_START_FRAME - 5) + 16);
      read_steps(4'b0001 << lane, "before the stop");
      if (core_cycle >= tick + 32 * DEPTH_STOP_START_FRAME + 16) fail("depth registers read too late for the clk_tx stop");

      // stop clk_tx at full load on the lane and check each tick during the stop
      wait_cycle(tick + 32 * DEPTH_STOP_START_FRAME + 16);
      if (!fabric_idle()) fail($sformatf("downlink packets on s_axis at the clk_tx stop of lane %0d", lane));
      dl_tick_quiet[lane] = 1'b0;
      errors_before = errors;
      fork
        stop_tx_clock(lane, DEPTH_STOP_FRAMES, 2.9, restart_cycle);
        for (int k = 1; k <= DEPTH_STOP_FRAMES / 256; k++) begin
          measure_steps(others, tick + k * HYPERFRAME_CYCLES);
          expect_trims(tick + k * HYPERFRAME_CYCLES, lane, $sformatf("with clk_tx of lane %0d stopped", lane), trims);
          print_depths(lane, "during the stop");
        end
      join

      // the first tick after the return realigns the lane and trims nothing on it
      wait_cycle(restart_cycle + 40);
      tick = next_tick_cycle();
      fork
        expect_realign(4'b0001 << lane, tick);
        begin
          measure_steps(others, tick);
          expect_trims(tick, lane, $sformatf("that realigns lane %0d", lane), trims);
          if (errors == errors_before) progress($sformatf("ticks from the stop to the realignment: lane %0d trimmed only by its depths from before the stop", lane));

          // move the stopped lane's targets one frame off, down on even containers and up on odd
          dl_tick_quiet[lane] = 1'b1;
          for (int c = 0; c < NUM_AXC; c++) begin
            loop_target[lane][c] += (c % 2 == 0) ? -1 : 1;
            axil_write(lane_addr(lane, LREG_DEPTH + 4 * c), {23'd0, 1'b1, 1'b0, 7'(loop_target[lane][c])});
          end
          progress($sformatf("lane %0d: targets one frame below the depths on even containers and above on odd", lane));
        end
      join

      // the next tick trims the stopped lane by the depths measured since the realignment
      tick += HYPERFRAME_CYCLES;
      measure_steps(4'hF, tick, "after the realignment");
      expect_trims(tick, lane, $sformatf("that follows the realignment of lane %0d", lane), trims);
      if (trims == 0) fail($sformatf("lane %0d: no trim toward targets one frame off the depths after the realignment", lane));
      wait_us(3.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(1);
      check_uplink_complete();
    endtask

    // clk_tx stops across a hyperframe tick

    // Stop a lane's clk_tx from before_frames ahead of a tick to after_frames past it. From the
    // return to the next tick every frame must carry zero IQ, and at that tick playout must
    // realign. The stop starts right after word 0 of a frame has reached the pins, so the frame
    // that straddles the stop holds no IQ word from before it and the zero check holds from the
    // clock's first edge after the return.
    task stop_across_tick(input int lane, input longint tick, input int before_frames, input int after_frames, input real extra_ns);
      longint next_tick;
      longint restart_cycle;
      longint last_frame;
      int edges;
      next_tick = tick + HYPERFRAME_CYCLES;

      // wait for word 0 at the pins of the frame before_frames ahead of the tick
      wait_cycle(tick - 32 * before_frames - 16);
      last_frame = tx_last_bf_cycle[lane];
      edges = 0;
      while (tx_last_bf_cycle[lane] == last_frame && edges < 64) begin
        @(posedge vif.clk_tx[lane]);
        #(1.0);
        edges++;
      end
      if (edges == 64) fail($sformatf("lane %0d: no basic frame decoded before the clk_tx stop", lane));
      @(posedge vif.clk_tx[lane]);
      #(1.0);

      // stop, and expect zero IQ from the return on
      stop_tx_clock(lane, before_frames + after_frames, extra_ns, restart_cycle);
      tx_zero_before[lane] = next_tick;
      if (restart_cycle <= tick || restart_cycle >= next_tick) begin
        fail($sformatf("lane %0d: clk_tx stop to cycle %0d does not contain exactly the tick in cycle %0d", lane, restart_cycle, tick));
      end
      progress($sformatf("lane %0d: clk_tx back %0d frames after the tick, zero IQ expected up to the tick in cycle %0d",
                         lane, (restart_cycle - tick) / 32, next_tick));

      // check the realignment at the next tick and basic frame 1 after it
      wait_cycle(next_tick - 64);
      tx_record_word[lane].delete();
      tx_record_cycle[lane].delete();
      tx_record_on[lane] = 1;
      fork
        expect_realign(4'b0001 << lane, next_tick);
        begin
          wait_cycle(next_tick + 5 * 32);
          tx_record_on[lane] = 0;
          check_first_frame(lane, next_tick);
        end
      join
    endtask

    // clk_tx stops that contain one hyperframe tick, with every lane at full load: three rounds
    // with the downlink groups queued 48, 15 and 30 frames ahead, in each of which three lanes
    // stop 3 to 9 frames before a tick and run again 2, 30 and 60 frames after it, while the
    // fourth lane runs on.
    task test_txtick();
      int round_lead[3] = '{48, 15, 30};
      int before_frames[3] = '{3, 9, 5};
      int after_frames[3] = '{2, 30, 60};
      int lane0;
      int lane1;
      int lane2;
      longint tick;
      watchdog_ns = 900000.0;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // stop three lanes across one tick in each round
      for (int round = 0; round < 3; round++) begin
        dl_lead = round_lead[round];
        lane0 = round % NUM_LANES;
        lane1 = (round + 1) % NUM_LANES;
        lane2 = (round + 2) % NUM_LANES;
        tick = tick_after(100);
        progress($sformatf("round %0d: groups queued %0d frames ahead, lanes %0d, %0d and %0d stop across the tick in cycle %0d",
                           round, dl_lead, lane0, lane1, lane2, tick));
        fork
          stop_across_tick(lane0, tick, before_frames[0], after_frames[0], 1.7);
          stop_across_tick(lane1, tick, before_frames[1], after_frames[1], 4.1);
          stop_across_tick(lane2, tick, before_frames[2], after_frames[2], 0.6);
        join
      end
      dl_lead = 30;
      wait_us(3.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(1);
      check_uplink_complete();
    endtask
