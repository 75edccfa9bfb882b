// Short Ethernet frame tests

    // Short map: two containers each of 16, 18 and 20 bits. Their packets are 54, 58 and 62 bytes
    // without a VLAN tag and 58, 62 and 66 bytes with one, before the pad to 60.
    function void short_map(output int widths[NUM_AXC], output int starts[NUM_AXC]);
      widths = '{16, 18, 20, 16, 18, 20, 0, 0};
      starts = '{2, 100, 200, 250, 340, 460, 0, 0};
    endfunction

    // one downlink packet with its length field set, first beat in the middle of a basic frame
    task frames_send_length(input int lane, input int axc, input int d, input bit vlan, input int length);
      FhgDlPacket packet;
      int at;
      for (int i = 0; i < 40000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == MID_FRAME_PHASE) break;
      end
      packet = dl_make(lane, axc, frame_now() + d, DL_NORMAL, vlan, 17);
      at = vlan ? 20 : 16;
      packet.bytes[at] = 8'(length >> 8);
      packet.bytes[at + 1] = 8'(length);
      packet.kind = DL_BAD_LENGTH;
      progress($sformatf("lane %0d axc %0d (%0d bits): frame of %0d bytes%s, length field %0d", lane, axc, model.width[lane][axc],
                         packet.bytes.size(), vlan ? " with VLAN tag" : "", length));
      source.queue.push_back(packet);
      dl_sent++;
    endtask

    // one downlink packet cut back to header and payload, as a fabric without an Ethernet MAC sends it
    task frames_send_unpadded(input int lane, input int axc, input int d);
      FhgDlPacket packet;
      for (int i = 0; i < 40000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == MID_FRAME_PHASE) break;
      end
      packet = dl_make(lane, axc, frame_now() + d, DL_NORMAL, 0, 17);
      while (packet.bytes.size() > 22 + 2 * model.width[lane][axc]) void'(packet.bytes.pop_back());
      progress($sformatf("lane %0d axc %0d (%0d bits): frame of %0d bytes without pad", lane, axc, model.width[lane][axc],
                         packet.bytes.size()));
      source.queue.push_back(packet);
      dl_sent++;
    endtask

    // uplink packets of each short container since a count, at least two a flow
    task frames_uplink_seen(input longint seen_before[256], input string label);
      int missing;
      missing = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int c = 0; c < 6; c++) begin
          int flow;
          flow = lane * FLOWS_PER_LANE + c;
          if (ul_seen[flow] - seen_before[flow] < 2) begin
            fail($sformatf("%s: flow %0d sent %0d correct uplink packets", label, flow, ul_seen[flow] - seen_before[flow]));
            missing++;
          end
        end
      end
      if (missing == 0) progress($sformatf("%s: every flow of 16, 18 and 20 bits sent correct frames", label));
    endtask

    // played bits from packets on the downlink containers 0 to 2, in every frame checked
    task frames_played(input longint frames_before[NUM_LANES], input longint bits_before[NUM_LANES]);
      for (int lane = 0; lane < 2; lane++) begin
        longint frames;
        longint bits;
        frames = tx_frames_checked[lane] - frames_before[lane];
        bits = tx_packet_bits[lane] - bits_before[lane];
        if (frames < 64 || bits != 54 * frames) begin
          fail($sformatf("lane %0d played %0d packet bits in %0d frames, expected %0d", lane, bits, frames, 54 * frames));
        end else begin
          progress($sformatf("lane %0d played packet data of 16, 18 and 20 bits in each of %0d frames", lane, frames));
        end
      end
    endtask

    // frames below the Ethernet minimum: uplink padding, padded downlink frames and length fields
    task test_frames();
      longint seen[256];
      longint frames[NUM_LANES];
      longint bits[NUM_LANES];
      watchdog_ns = 150000.0;
      lane_map[0] = 3;
      lane_map[1] = 3;
      bring_up(4'h3, 0, 5 * HYPERFRAME_CYCLES - 300);

      // downlink on containers 0 to 2, every other group with a VLAN tag
      dl_axc_mask[0] = 8'h07;
      dl_axc_mask[1] = 8'h07;
      dl_vlan_every_other = 1;
      dl_run = 1;
      wait_playout_aligned(4'h3, 20.0);
      wait_uplink_running(4'h3, 15.0);

      // Count played bits from 46 frames after the frame pulse on, where the first group of
      // packets has reached every slot
      wait_us(6.0);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        frames[lane] = tx_frames_checked[lane];
        bits[lane] = tx_packet_bits[lane];
      end

      // uplink without VLAN tag
      progress("uplink without VLAN tag, downlink frames padded to 60 bytes");
      seen = ul_seen;
      wait_us(9.0);
      frames_uplink_seen(seen, "uplink without VLAN tag");

      // uplink with VLAN tag
      progress("ROE vlan_en set");
      ul_vlan_either = 1;
      axil_write(REG_ROE, {15'd0, 1'b1, 8'd0, SUBTYPE});
      model.vlan_en = 1;
      wait_us(4.5);
      ul_vlan_either = 0;
      seen = ul_seen;
      wait_us(9.0);
      frames_uplink_seen(seen, "uplink with VLAN tag");
      frames_played(frames, bits);

      // wrong length fields on containers 3 to 5, whose slots must stay empty
      progress("length fields that are not 2 W or that pass the end of the frame");
      frames_send_length(0, 3, 20, 0, 34);
      frames_send_length(0, 3, 21, 0, 40);
      frames_send_length(0, 3, 22, 1, 36);
      frames_send_length(0, 4, 20, 0, 0);
      frames_send_length(0, 5, 20, 0, 42);
      frames_send_length(1, 4, 20, 1, 40);

      // a short frame without pad still plays
      frames_send_unpadded(1, 3, 20);
      wait_us(10.0);
      check_counters(1);
      for (int lane = 0; lane < 2; lane++) begin
        logic [31:0] value;
        axil_read(lane_addr(lane, LREG_LENGTH_ERRORS), value);
        progress($sformatf("lane %0d DL_LENGTH_ERRORS %0d (bench %0d)", lane, value, model.lane_count[lane].length_errors.lo));
      end
      check_uplink_complete();
    endtask
