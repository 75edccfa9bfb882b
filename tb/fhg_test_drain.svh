// Lane drain and link reset tests

    // Cycles from the later of the disable write and the return of m_axis_tready until the lane's
    // resets have asserted. A packet of a 60-bit container takes 9 beats on m_axis. Each of the
    // lane's two packets inside the top (the tail of one in the stage, the head of the next in the
    // slice) can wait for one packet of each other lane and then takes its own 9 beats, 72 cycles
    // in all. The sequence then needs its guard of 8 cycles and the status read about 12.
    localparam int DRAIN_BOUND = 128;

    // Each case: m_axis_tready falls this many cycles after a group of the lane has left (and,
    // for a beat above 0, once the lane's next packet has shown that many beats on m_axis), the
    // lane is disabled this many cycles later, and tready returns this many cycles after that.
    typedef struct {
      int low_after_group;
      int low_at_beat;
      int disable_after_low;
      int high_after_disable;
    } drain_case_t;

    // all of the lane's mapped containers have sent the same group
    function bit group_sent(input int lane);
      longint next;
      next = -1;
      for (int c = 0; c < NUM_AXC; c++) begin
        if (ul_expected[lane][c]) begin
          if (ul_resync[lane][c]) return 0;
          if (next < 0) next = ul_next[lane][c];
          else if (ul_next[lane][c] != next) return 0;
        end
      end
      return next >= 0;
    endfunction

    task wait_group_sent(input int lane);
      longint seen;
      seen = lane_packets(lane);
      for (int i = 0; i < 4000; i++) begin
        @(posedge vif.clk_core);
        if (lane_packets(lane) != seen) begin
          seen = lane_packets(lane);
          if (group_sent(lane)) return;
        end
      end
      fail($sformatf("lane %0d: no whole uplink group seen on m_axis", lane));
    endtask

    // Disable a lane with m_axis held low around the write, and check that the disable sequence
    // ends within DRAIN_BOUND of the later of the write and the release
    task drain_with_stall(input int lane, input drain_case_t stall, inout logic [3:0] mask,
                          inout int worst);
      logic [31:0] status;
      logic [31:0] map_value;
      logic [31:0] probe;
      longint disable_cycle;
      longint release_cycle;
      longint deadline;
      longint end_cycle;
      logic [3:0] link;

      progress($sformatf("lane %0d: m_axis_tready low %0d cycles after a group%s, disable %0d cycles later, tready high %0d cycles after that",
                         lane, stall.low_after_group,
                         (stall.low_at_beat > 0) ? $sformatf(" at beat %0d of the next packet", stall.low_at_beat) : "",
                         stall.disable_after_low, stall.high_after_disable));
      wait_group_sent(lane);
      core_cycles(stall.low_after_group);
      if (stall.low_at_beat > 0) wait_for_uplink_packet(lane, stall.low_at_beat);
      sink.stall_left = 1000000;
      core_cycles(stall.disable_after_low);

      // release tready at its offset from the write, whatever the write takes
      disable_cycle = core_cycle;
      release_cycle = disable_cycle + stall.high_after_disable;
      fork
        begin
          wait_cycle(release_cycle);
          sink.stall_left = 0;
        end
      join_none
      mask[lane] = 1'b0;
      set_lanes(mask);

      // packets that passed into the top before the disable may still leave
      lane_enable_unsure[lane] = 1;

      // poll until the resets have cleared the link state
      deadline = ((release_cycle > disable_cycle) ? release_cycle : disable_cycle) + DRAIN_BOUND;
      end_cycle = -1;
      while (end_cycle < 0 && core_cycle <= deadline + 64) begin
        axil_read(REG_LANE_STATUS, status);
        if (status[lane] === 1'b0) end_cycle = core_cycle;
      end
      wait_cycle(release_cycle);
      if (end_cycle < 0 || end_cycle > deadline) begin
        fail($sformatf("lane %0d: disable sequence not ended %0d cycles after the disable and the return of tready (LANE_STATUS %h)",
                       lane, DRAIN_BOUND, status));
        sink.stall_left = 0;
        core_cycles(4000);
        axil_read(REG_LANE_STATUS, status);
        progress($sformatf("lane %0d: LANE_STATUS %h after 4000 more cycles", lane, status));
      end else begin
        end_cycle -= (release_cycle > disable_cycle) ? release_cycle : disable_cycle;
        if (int'(end_cycle) > worst) worst = int'(end_cycle);
        progress($sformatf("lane %0d: link state cleared %0d cycles after the later of the disable and the release", lane, end_cycle));
      end

      // nothing of the lane may start on m_axis from here on
      core_cycles(8);
      lane_disabled_cycle[lane] = core_cycle;
      lane_enable_unsure[lane] = 0;
      for (int other = 0; other < NUM_LANES; other++) link[other] = lane_enabled[other];
      check_lane_status(link, 4'h0, link);

      // the transmit side is held in reset once the sequence has ended
      tx_quiet[lane] = 1;
      core_cycles(256);
      tx_quiet[lane] = 0;

      // a MAP write takes effect once the sequence has ended
      axil_read(lane_addr(lane, LREG_MAP + 4 * (NUM_AXC - 1)), map_value);
      axil_write(lane_addr(lane, LREG_MAP + 4 * (NUM_AXC - 1)), map_value ^ 32'h0001_0000);
      axil_read(lane_addr(lane, LREG_MAP + 4 * (NUM_AXC - 1)), probe);
      if (probe !== (map_value ^ 32'h0001_0000)) begin
        fail($sformatf("lane %0d: MAP[%0d] reads %h after writing %h with the lane disabled", lane, NUM_AXC - 1, probe, map_value ^ 32'h0001_0000));
      end
      axil_write(lane_addr(lane, LREG_MAP + 4 * (NUM_AXC - 1)), map_value);
      reg_expect(lane_addr(lane, LREG_MAP + 4 * (NUM_AXC - 1)), map_value, $sformatf("lane %0d MAP[%0d] written back", lane, NUM_AXC - 1));

      // run the lane again for the next case
      mask[lane] = 1'b1;
      set_lanes(mask);
      phy_relock(4'b0001 << lane, 0.0);
      wait_uplink_running(4'b0001 << lane, 40.0);
    endtask

    // Every lane with eight 60-bit uplink flows. Each case disables one lane while m_axis_tready
    // is low and the lane's packets pile up in the top's two slices. The first case repeats the
    // report's sticking input, and the next ones spread over the report's ranges.
    // Then each lane runs alone, so that the stall starts at a known beat of the lane's packet, and
    // the slices are caught in every state: part of one packet, or the tail of one and the head of
    // the next. Stalls this long can overrun any lane's reader at full load.
    task test_drain();
      drain_case_t cases[$];
      logic [3:0] mask;
      int worst;
      watchdog_ns = 4000000.0;
      cases.push_back('{224, 0, 191, 125});
      for (int low = 100; low <= 320; low += 110) begin
        for (int hold = 170; hold <= 400; hold += 115) begin
          for (int high = 0; high <= 400; high += 100) cases.push_back('{low, 0, hold, high});
        end
      end
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        overruns_allowed[lane] = 1;
        ul_skips_allowed[lane] = 1;
      end
      wait_uplink_running(4'hF, 15.0);
      mask = 4'hF;
      worst = 0;
      foreach (cases[i]) drain_with_stall(i % NUM_LANES, cases[i], mask, worst);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();

      // each lane alone, the stall at each beat of its packet
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        cases.delete();
        for (int beat = 2; beat <= 8; beat++) begin
          for (int high = 0; high <= 400; high += 200) cases.push_back('{0, beat, 191, high});
        end
        progress($sformatf("lane %0d alone", lane));
        bring_up(4'b0001 << lane, 0, 5 * HYPERFRAME_CYCLES - 300);
        wait_uplink_running(4'b0001 << lane, 15.0);
        mask = 4'b0001 << lane;
        foreach (cases[i]) drain_with_stall(lane, cases[i], mask, worst);
        check_counters(0);
        check_uplink_complete();
      end
      progress($sformatf("every disable drained, the latest %0d cycles after the later of the disable and the release (bound %0d)",
                         worst, DRAIN_BOUND));
    endtask
