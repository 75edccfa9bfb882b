// Chinook-FHG testbench state and checkers

`timescale 1ns/1ps

package fhg_bench_pkg;
  import fhg_model_pkg::*;

  localparam int HISTORY = 1024;
  localparam int CAPTURE_LIMIT = 123;
  localparam int LT_SLACK = 4;
  localparam int DL_CHECK_EARLIEST = -3;
  localparam int DL_CHECK_LATEST = 24;

  // The lane sees a packet's last payload beat this many cycles after the bench hands the last
  // s_axis beat over, on a fabric without other traffic
  localparam int DL_LAST_EARLIEST = 2;
  localparam int DL_LAST_LATEST = 8;
  localparam int MAX_PRINTED_ERRORS = 40;

  // The synchronized hyperframe tick sets the transmit word counter to the word of local time, and
  // word 0 reaches the pins at most 6 clk_tx cycles after the strobe. One more cycle covers the
  // tick's crossing.
  localparam int TX_WORD0_LATEST = 7;

  typedef enum int {TX_OFF = 0, TX_SETTLING = 1, TX_STRICT = 2} tx_mode_e;

  typedef enum int {
    DL_NORMAL = 0,
    DL_BAD_ETHERTYPE = 1,
    DL_BAD_SUBTYPE = 2,
    DL_INVALID_FLOW = 3,
    DL_BAD_LENGTH = 4
  } dl_kind_e;

  // downlink packet as the fabric source sends it
  class FhgDlPacket;
    logic [7:0] bytes[$];
    int lane;
    int axc;
    longint pt_frame;
    dl_kind_e kind;
    longint first_cycle;
    longint queued_cycle;
    bit done;
    int gaps[int];
    int check_delay;
    bit deferred;
    longint play_frame;

    function new();
      bytes = {};
      lane = 0;
      axc = 0;
      pt_frame = 0;
      kind = DL_NORMAL;
      first_cycle = -1;
      queued_cycle = -1;
      done = 0;
      check_delay = -1;
      deferred = 0;
      play_frame = 0;
    endfunction

    // idle cycles on s_axis ahead of a beat
    function int gap_before(input int beat);
      return gaps.exists(beat) ? gaps[beat] : 0;
    endfunction
  endclass

  // small deterministic generator, so a run repeats whatever the simulator seeds
  class FhgRandom;
    logic [31:0] state;

    function new(input int seed);
      state = mix32(32'(seed) ^ 32'h5bd1e995);
      if (state == 0) state = 32'h1;
    endfunction

    function int next(input int limit);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return (limit <= 1) ? 0 : int'(state % 32'(limit));
    endfunction
  endclass

  // State and checks shared by the bench modules and the test classes. They are class members
  // because Verilator copies a module-level task into every place that calls it.
  class Bench;
    static FhgRefModel model;

    // result bookkeeping
    static int errors = 0;
    static int printed_errors = 0;
    static string first_error = "";
    static realtime first_error_time = 0;
    static bit finished = 0;

    // clk_core cycle count, advanced at each falling edge
    static longint core_cycle = 0;
    static longint scan_cycle = 0;

    // local time model, exact after the first frame pulse
    static bit lt_known = 0;
    static longint lt_base_abs = 0;
    static longint lt_base_cycle = 0;

    // PHY source history per lane
    static longint phy_next_seq[NUM_LANES];
    static int hist_index[NUM_LANES][HISTORY];
    static longint hist_seq[NUM_LANES][HISTORY];
    static longint hist_first_cycle[NUM_LANES][HISTORY];
    static longint hist_last_cycle[NUM_LANES][HISTORY];
    static int marker_count[NUM_LANES];
    static longint marker_cycle[NUM_LANES];
    static realtime marker_time[NUM_LANES];

    // uplink flow tracking
    static longint ul_next[NUM_LANES][NUM_AXC];
    static bit ul_resync[NUM_LANES][NUM_AXC];
    static bit ul_expected[NUM_LANES][NUM_AXC];
    static bit ul_flow_enabled[256];
    static longint ul_event_cycle[NUM_LANES];
    static longint ul_first_new_cycle[NUM_LANES];
    static realtime ul_first_new_time[NUM_LANES];
    static longint ul_seen[256];
    static longint ul_seen_total = 0;
    static logic [47:0] ul_dst_alternate[256];
    static bit ul_dst_alternate_ok[256];
    static bit ul_dst_alternate_seen[256];
    static bit ul_vlan_either = 0;
    static int ul_packets_checked = 0;
    static longint ul_lane_bits[NUM_LANES];

    // playout checking per lane
    static tx_mode_e tx_mode[NUM_LANES];
    static longint tx_last_bad_cycle[NUM_LANES];
    static realtime tx_last_bad_time[NUM_LANES];
    static realtime tx_good_since_time[NUM_LANES];
    static int tx_good_run[NUM_LANES];
    static longint tx_last_bf_cycle[NUM_LANES];
    static longint tx_frames_checked[NUM_LANES];
    static longint tx_packet_bits[NUM_LANES];
    static int tx_error_prints[NUM_LANES];
    static int tx_phase_min[NUM_LANES] = '{default: 99};
    static int tx_phase_max[NUM_LANES] = '{default: -99};

    // fabric bookkeeping
    static longint s_axis_beats = 0;
    static longint m_axis_beats = 0;
    static int dl_sent = 0;
    static longint dl_lead_min = 1000;
    static longint dl_lead_max = -1000;
    static longint dl_lead_count = 0;
    static longint dl_queue_wait_max = 0;

    // commands to the clock sources (0..3 clk_rx, 4..7 clk_tx) and PHY sources
    static bit clock_running[8] = '{default: 1};
    static real clock_period[8] = '{default: 8.138};
    static bit phy_restart[NUM_LANES] = '{default: 0};
    static bit phy_junk[NUM_LANES] = '{default: 0};
    static bit phy_hold_marker[NUM_LANES] = '{default: 0};
    static bit phy_bad_marker[NUM_LANES] = '{default: 0};
    static int phy_stray_k_word[NUM_LANES] = '{default: -1};
    static bit core_clock_running = 1;
    static bit tx_quiet[NUM_LANES] = '{default: 0};
    static int tx_quiet_prints[NUM_LANES] = '{default: 0};
    static int phy_last_index[NUM_LANES] = '{default: -1};
    static realtime phy_last_time[NUM_LANES] = '{default: 0};
    static realtime tx_last_check_time[NUM_LANES] = '{default: 0};
    static longint trims_lo[NUM_LANES] = '{default: 0};
    static longint trims_hi[NUM_LANES] = '{default: 0};
    static bit overruns_allowed[NUM_LANES] = '{default: 0};
    static bit ul_skips_allowed[NUM_LANES] = '{default: 0};
    static longint ul_count_base = 0;
    static int ul_group_sent[NUM_LANES][longint];

    // lane state as the bench has set it
    static bit verbose = 0;
    static realtime tx_marker_time[NUM_LANES] = '{default: 0};
    static int settle_prints[NUM_LANES] = '{default: 0};
    static bit lane_enabled[NUM_LANES];
    static longint lane_disabled_cycle[NUM_LANES] = '{default: 0};
    static bit lane_enable_unsure[NUM_LANES];
    static bit tx_align_armed[NUM_LANES] = '{default: 0};
    static longint tx_zero_before[NUM_LANES] = '{default: -1};
    static int tx_zero_prints[NUM_LANES] = '{default: 0};

    // raw transmit words of a lane and their clk_core cycles, kept while a test records them
    static bit tx_record_on[NUM_LANES] = '{default: 0};
    static logic [16:0] tx_record_word[NUM_LANES][$];
    static longint tx_record_cycle[NUM_LANES][$];

    static function void fail(input string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
        first_error_time = $realtime;
      end
      if (printed_errors < MAX_PRINTED_ERRORS) begin
        printed_errors++;
        $display("ERROR %0t ns: %s", $realtime, message);
      end
    endfunction

    static function void progress(input string message);
      $display("[%0t ns] %s", $realtime, message);
    endfunction

    // local time helpers
    static function longint lt_abs(input longint cycle);
      return lt_base_abs + (cycle - lt_base_cycle);
    endfunction

    static function longint frame_abs(input longint cycle);
      return lt_abs(cycle) >>> 5;
    endfunction

    static function int lt24(input longint cycle);
      return int'(lmod(lt_abs(cycle), LT_MODULUS));
    endfunction

    // frame pulse sampled by the design at the rising edge whose counter value is cycle
    static function void lt_reload(input longint cycle, input int value);
      longint current;
      longint step;
      if (!lt_known) begin
        lt_base_abs = longint'(value) + 2 * longint'(LT_MODULUS);
        lt_base_cycle = cycle;
        lt_known = 1;
        return;
      end
      current = lt_abs(cycle);
      step = lmod(longint'(value) - current, LT_MODULUS);
      if (step >= LT_MODULUS / 2) step -= LT_MODULUS;
      lt_base_abs = current + step;
      lt_base_cycle = cycle;
    endfunction

    static function void bench_init();
      model = new();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        phy_next_seq[lane] = 0;
        marker_count[lane] = 0;
        marker_cycle[lane] = -1;
        marker_time[lane] = 0;
        for (int i = 0; i < HISTORY; i++) begin
          hist_index[lane][i] = -1;
          hist_seq[lane][i] = -1;
          hist_first_cycle[lane][i] = -1;
          hist_last_cycle[lane][i] = -1;
        end
        for (int c = 0; c < NUM_AXC; c++) begin
          ul_next[lane][c] = -1;
          ul_resync[lane][c] = 1;
          ul_expected[lane][c] = 0;
        end
        ul_event_cycle[lane] = 0;
        ul_first_new_cycle[lane] = -1;
        ul_first_new_time[lane] = 0;
        ul_lane_bits[lane] = 0;
        tx_mode[lane] = TX_OFF;
        tx_last_bad_cycle[lane] = -1;
        tx_last_bad_time[lane] = 0;
        tx_good_since_time[lane] = -1;
        tx_good_run[lane] = 0;
        tx_last_bf_cycle[lane] = -1;
        tx_frames_checked[lane] = 0;
        tx_packet_bits[lane] = 0;
        tx_error_prints[lane] = 0;
        lane_enabled[lane] = 0;
        lane_enable_unsure[lane] = 0;
      end
      for (int e = 0; e < 256; e++) begin
        ul_flow_enabled[e] = 0;
        ul_seen[e] = 0;
        ul_dst_alternate[e] = '0;
        ul_dst_alternate_ok[e] = 0;
        ul_dst_alternate_seen[e] = 0;
      end
    endfunction

    // PHY source: record a basic frame as it leaves the bench
    static function void phy_frame_sent(input int lane, input longint seq, input int index,
                                           input longint first_cycle, input longint last_cycle);
      int slot;
      slot = int'(lmod(seq, HISTORY));
      hist_seq[lane][slot] = seq;
      hist_index[lane][slot] = index;
      hist_first_cycle[lane][slot] = first_cycle;
      hist_last_cycle[lane][slot] = last_cycle;
      phy_next_seq[lane] = seq + 1;
      phy_last_index[lane] = index;
      phy_last_time[lane] = $realtime;
    endfunction

    static function void phy_frame_lost(input int lane, input longint seq);
      int slot;
      slot = int'(lmod(seq, HISTORY));
      hist_seq[lane][slot] = seq;
      hist_index[lane][slot] = -1;
      hist_first_cycle[lane][slot] = -1;
      hist_last_cycle[lane][slot] = -1;
      phy_next_seq[lane] = seq + 1;
    endfunction

    static function bit history_has(input int lane, input longint seq);
      int slot;
      slot = int'(lmod(seq, HISTORY));
      return (seq >= 0) && (hist_seq[lane][slot] == seq) && (hist_index[lane][slot] >= 0);
    endfunction

    // a 16-frame group that the framer could have cut from the stream
    static function bit group_valid(input int lane, input longint seq0);
      int index0;
      if (!history_has(lane, seq0)) return 0;
      index0 = hist_index[lane][int'(lmod(seq0, HISTORY))];
      if (index0 % FRAMES_PER_PACKET != 0) return 0;
      for (int f = 1; f < FRAMES_PER_PACKET; f++) begin
        if (!history_has(lane, seq0 + f)) return 0;
        if (hist_index[lane][int'(lmod(seq0 + f, HISTORY))] != index0 + f) return 0;
      end
      return 1;
    endfunction

    static function bit payload_matches(input int lane, input int axc, input longint seq0,
                                           input logic [7:0] bytes[$], input int first);
      logic [7:0] want[$];
      want = {};
      model.ul_payload(lane, axc, seq0, want);
      foreach (want[i]) begin
        if (bytes[first + i] !== want[i]) return 0;
      end
      return 1;
    endfunction

    // rx side disturbed: the next packets of the lane may restart from a fresh group
    static function void ul_disturb(input int lane);
      ul_event_cycle[lane] = core_cycle;
      ul_first_new_cycle[lane] = -1;
      for (int c = 0; c < NUM_AXC; c++) ul_resync[lane][c] = 1;
    endfunction

    // check one uplink packet taken from m_axis
    static function void ul_check_packet(input logic [7:0] bytes[$], input longint first_cycle, input longint last_cycle);
      bit vlan;
      int header;
      int type_at;
      logic [7:0] flow;
      int lane;
      int axc;
      int w;
      int length;
      int frame_bytes;
      logic [47:0] dst;
      logic [47:0] src;
      logic [23:0] capture;
      longint seq;
      longint found;
      longint seq_last_cycle;
      longint capture_delay;
      string tag;

      ul_packets_checked++;
      if (bytes.size() < 22) begin
        fail($sformatf("uplink packet of %0d bytes is shorter than a header", bytes.size()));
        return;
      end
      vlan = (bytes[12] == 8'h81) && (bytes[13] == 8'h00);
      header = vlan ? 26 : 22;
      type_at = vlan ? 16 : 12;
      if (!ul_vlan_either && (vlan != model.vlan_en)) begin
        fail($sformatf("uplink packet VLAN tag %0d, ROE vlan_en is %0d", vlan, model.vlan_en));
      end
      if (vlan && ({bytes[14], bytes[15]} != model.vlan_tci)) begin
        fail($sformatf("uplink VLAN TCI %02h%02h, expected %04h", bytes[14], bytes[15], model.vlan_tci));
      end
      if (bytes.size() < header) begin
        fail("uplink tagged packet shorter than its header");
        return;
      end
      if ({bytes[type_at], bytes[type_at + 1]} != 16'hFC3D) begin
        fail($sformatf("uplink EtherType %02h%02h", bytes[type_at], bytes[type_at + 1]));
        return;
      end
      flow = bytes[type_at + 3];
      lane = int'(flow) / FLOWS_PER_LANE;
      axc = int'(flow) % FLOWS_PER_LANE;
      tag = $sformatf("uplink flow %0d (lane %0d axc %0d)", flow, lane, axc);
      if (lane >= NUM_LANES || axc >= NUM_AXC) begin
        fail($sformatf("%s: no such container", tag));
        return;
      end
      w = model.width[lane][axc];
      if (w == 0) begin
        fail($sformatf("%s: container is not mapped", tag));
        return;
      end
      if (!ul_flow_enabled[flow]) fail($sformatf("%s: flow is not enabled but was sent", tag));
      if (!lane_enabled[lane] && !lane_enable_unsure[lane] && first_cycle > lane_disabled_cycle[lane] + 4) begin
        fail($sformatf("%s: packet started after the lane was disabled", tag));
      end
      if (bytes[type_at + 2] != model.subtype) fail($sformatf("%s: subType %02h, expected %02h", tag, bytes[type_at + 2], model.subtype));
      length = {bytes[type_at + 4], bytes[type_at + 5]};
      if (length != 2 * w) fail($sformatf("%s: length field %0d, expected %0d", tag, length, 2 * w));
      frame_bytes = imax(header + 2 * w, FRAME_BYTES_MIN);
      if (bytes.size() != frame_bytes) begin
        fail($sformatf("%s: packet of %0d bytes, expected %0d", tag, bytes.size(), frame_bytes));
        return;
      end
      for (int i = header + 2 * w; i < frame_bytes; i++) begin
        if (bytes[i] !== 8'h00) begin
          fail($sformatf("%s: pad byte %0d is %02h", tag, i, bytes[i]));
          break;
        end
      end
      dst = {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
      src = {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
      if (dst != model.dst_mac[flow]) begin
        if (ul_dst_alternate_ok[flow] && dst == ul_dst_alternate[flow]) ul_dst_alternate_seen[flow] = 1;
        else fail($sformatf("%s: destination MAC %012h, expected %012h", tag, dst, model.dst_mac[flow]));
      end else if (ul_dst_alternate_seen[flow]) begin
        fail($sformatf("%s: destination MAC went back to the old entry value", tag));
      end
      if (src != model.src_mac) fail($sformatf("%s: source MAC %012h, expected %012h", tag, src, model.src_mac));
      if (bytes[type_at + 6] != 8'h00) fail($sformatf("%s: orderingInfo[31:24] = %02h", tag, bytes[type_at + 6]));
      capture = {bytes[type_at + 7], bytes[type_at + 8], bytes[type_at + 9]};

      // find the frames this packet carries
      found = -1;
      seq = ul_next[lane][axc];
      if (seq >= 0 && group_valid(lane, seq) && payload_matches(lane, axc, seq, bytes, header)) begin
        found = seq;
      end else if (!ul_resync[lane][axc] && !ul_skips_allowed[lane] && seq >= 0) begin
        fail($sformatf("%s: payload is not frames %0d..%0d (a drop or corrupt samples)", tag, seq, seq + 15));
      end
      if (found < 0) begin
        for (longint s = phy_next_seq[lane] - FRAMES_PER_PACKET; s >= phy_next_seq[lane] - 256 && s >= 0; s--) begin
          if (group_valid(lane, s) && payload_matches(lane, axc, s, bytes, header)) begin
            found = s;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s: payload matches no recent group of 16 frames", tag));
          return;
        end
        if (ul_resync[lane][axc] && hist_first_cycle[lane][int'(lmod(found, HISTORY))] < ul_event_cycle[lane]) begin
          fail($sformatf("%s: stale frames %0d.. sent before the lane was restarted", tag, found));
        end
        if (!ul_resync[lane][axc] && ul_next[lane][axc] >= 0 && !(ul_skips_allowed[lane] && found > ul_next[lane][axc])) begin
          fail($sformatf("%s: frames %0d.. out of order (expected %0d..)", tag, found, ul_next[lane][axc]));
        end
      end
      // a packet staged before the disturbance may still finish; only a fresh group ends the resync
      if (ul_resync[lane][axc] && hist_first_cycle[lane][int'(lmod(found, HISTORY))] >= ul_event_cycle[lane]) begin
        ul_resync[lane][axc] = 0;
        if (ul_first_new_cycle[lane] < 0) begin
          ul_first_new_cycle[lane] = last_cycle;
          ul_first_new_time[lane] = $realtime;
        end
      end
      ul_next[lane][axc] = found + FRAMES_PER_PACKET;
      if (ul_group_sent[lane].exists(found)) ul_group_sent[lane][found]++;
      else ul_group_sent[lane][found] = 1;
      ul_seen[flow]++;
      ul_seen_total++;
      ul_lane_bits[lane] += FRAMES_PER_PACKET * w;

      // capture time lies within 1 us after the last IQ word of the group
      seq_last_cycle = hist_last_cycle[lane][int'(lmod(found + FRAMES_PER_PACKET - 1, HISTORY))];
      if (lt_known) begin
        capture_delay = lmod(longint'(capture) - lt24(seq_last_cycle) + LT_SLACK, LT_MODULUS) - LT_SLACK;
        if (capture_delay < -LT_SLACK || capture_delay > CAPTURE_LIMIT) begin
          fail($sformatf("%s: capture time %0d is %0d cycles after the last IQ word (limit %0d)",
                         tag, capture, capture_delay, CAPTURE_LIMIT));
        end
      end
    endfunction

    // frame whose downlink data a played field carries, for diagnostics
    static function string played_source(input int lane, input int axc, input longint frame, input logic [59:0] got);
      if (got == 0) return "";
      for (longint f = frame - 80; f <= frame + 80; f++) begin
        if (dl_field(lane, axc, f, model.width[lane][axc]) == got) return $sformatf(" (data of frame %0d)", f);
      end
      for (int c = 0; c < NUM_AXC; c++) begin
        for (longint f = frame - 80; f <= frame + 80; f++) begin
          if (model.width[lane][c] > 0 && dl_field(lane, c, f, model.width[lane][c]) == got) return $sformatf(" (data of axc %0d frame %0d)", c, f);
        end
      end
      return " (unknown data)";
    endfunction

    // one basic frame decoded from a PHY transmit stream
    static function void tx_check_frame(input int lane, input int index, input longint cycle, input logic [479:0] block);
      longint frame;
      bit bad;
      longint bits;
      string reason;
      logic [59:0] got;
      logic [59:0] want;
      bit dont_care;
      bit from_packet;
      int phase;

      tx_last_bf_cycle[lane] = cycle;
      if (tx_mode[lane] == TX_OFF || !lt_known) return;
      frame = frame_abs(cycle);
      phase = int'(lmod(lt_abs(cycle) + 8, 32)) - 8;
      bad = 0;
      bits = 0;
      reason = "";

      // zero IQ from a lane enable until playout realigns
      if (cycle < tx_zero_before[lane] && block != '0) begin
        if (tx_zero_prints[lane] < 4) fail($sformatf("lane %0d playout: basic frame %0d sent before the realignment carries IQ data", lane, index));
        else errors++;
        tx_zero_prints[lane]++;
      end

      // check every frame from the first one that playout sends aligned
      if (tx_mode[lane] == TX_SETTLING && tx_align_armed[lane] && lmod(frame, 256) == index && phase <= TX_WORD0_LATEST) begin
        tx_mode[lane] = TX_STRICT;
        tx_align_armed[lane] = 0;
        progress($sformatf("lane %0d playout aligned at basic frame %0d (local frame %0d), every frame checked from here", lane, index, frame));
      end
      if (lmod(frame, 256) != index) begin
        bad = 1;
        reason = $sformatf("basic frame %0d sent during local frame %0d (index %0d)", index, frame, lmod(frame, 256));
      end else if (phase > TX_WORD0_LATEST) begin
        bad = 1;
        reason = $sformatf("word 0 of basic frame %0d at the pins %0d cycles after the local basic frame start", index, phase);
      end else begin
        for (int c = 0; c < NUM_AXC; c++) begin
          if (model.width[lane][c] > 0) begin
            got = field_of(block, model.start[lane][c], model.width[lane][c]);
            model.expected_field(lane, c, frame, want, dont_care, from_packet);
            if (^got === 1'bx) begin
              bad = 1;
              reason = $sformatf("axc %0d field is unknown in frame %0d", c, frame);
            end else if (!dont_care && got != want) begin
              if (!bad) reason = $sformatf("axc %0d frame %0d played %h, expected %h%s%s", c, frame, got, want,
                                           from_packet ? "" : " (empty slot)", verbose ? played_source(lane, c, frame, got) : "");
              bad = 1;
            end else if (!dont_care && from_packet) begin
              bits += model.width[lane][c];
            end
          end
        end
      end
      if (tx_mode[lane] == TX_STRICT) begin
        if (bad) begin
          if (tx_error_prints[lane] < 4) fail($sformatf("lane %0d playout: %s", lane, reason));
          else errors++;
          tx_error_prints[lane]++;
        end else begin
          tx_phase_min[lane] = imin(tx_phase_min[lane], phase);
          tx_phase_max[lane] = imax(tx_phase_max[lane], phase);
          tx_frames_checked[lane]++;
          tx_packet_bits[lane] += bits;
          tx_last_check_time[lane] = $realtime;
        end
      end else begin
        if (bad) begin
          if (verbose && settle_prints[lane] < 6) begin
            settle_prints[lane]++;
            progress($sformatf("lane %0d settling: %s", lane, reason));
          end
          tx_last_bad_cycle[lane] = cycle;
          tx_last_bad_time[lane] = $realtime;
          tx_good_since_time[lane] = -1;
          tx_good_run[lane] = 0;
        end else begin
          if (tx_good_run[lane] == 0) tx_good_since_time[lane] = $realtime;
          tx_good_run[lane]++;
        end
      end
    endfunction

    static function void tx_framing_error(input int lane, input string message);
      if (tx_mode[lane] == TX_STRICT) begin
        if (tx_error_prints[lane] < 4) fail($sformatf("lane %0d transmit framing: %s", lane, message));
        else errors++;
        tx_error_prints[lane]++;
      end else begin
        if (verbose && settle_prints[lane] < 6) begin
          settle_prints[lane]++;
          progress($sformatf("lane %0d settling: framing: %s", lane, message));
        end
        tx_last_bad_cycle[lane] = core_cycle;
        tx_last_bad_time[lane] = $realtime;
        tx_good_since_time[lane] = -1;
        tx_good_run[lane] = 0;
      end
    endfunction

    // PHY outputs that must stay 0 while the lane is in reset or disabled
    static function void tx_check_quiet(input int lane, input logic [15:0] data, input logic k);
      if (tx_record_on[lane]) begin
        tx_record_word[lane].push_back({k, data});
        tx_record_cycle[lane].push_back(core_cycle);
      end
      if (!tx_quiet[lane] || (data === 16'h0000 && k === 1'b0)) return;
      if (tx_quiet_prints[lane] < 4) fail($sformatf("lane %0d transmits %h k %b while it should be in reset", lane, data, k));
      else errors++;
      tx_quiet_prints[lane]++;
    endfunction

    static function void tx_settle(input int lane);
      tx_mode[lane] = TX_SETTLING;
      settle_prints[lane] = 0;
      tx_good_run[lane] = 0;
      tx_good_since_time[lane] = -1;
    endfunction

    // frame difference of accepted packets at the check, for the lead printed at the end of a run
    static function void dl_note_lead(input longint d);
      dl_lead_count++;
      if (d < dl_lead_min) dl_lead_min = d;
      if (d > dl_lead_max) dl_lead_max = d;
    endfunction

    // downlink packet: model the top and the lane at its first beat
    static function void dl_first_beat(input FhgDlPacket packet, input longint cycle);
      longint frame_early;
      longint frame_late;
      dl_verdict_e verdict_early;
      dl_verdict_e verdict_late;
      int lane;
      int axc;

      packet.first_cycle = cycle;
      lane = packet.lane;
      axc = packet.axc;
      if (packet.kind == DL_BAD_ETHERTYPE || packet.kind == DL_BAD_SUBTYPE || packet.kind == DL_INVALID_FLOW) begin
        model.dl_discards.add_exact();
        return;
      end
      if (lane_enable_unsure[lane]) begin
        model.dl_discards.add_maybe();
        model.dl_packets.add_maybe();
        model.lane_count[lane].drops_late.add_maybe();
        model.lane_count[lane].drops_early.add_maybe();
        model.lane_count[lane].drops_axc[axc].add_maybe();
        model.lane_count[lane].length_errors.add_maybe();
        model.lane_dont_care(lane, packet.pt_frame + model.offset[lane][axc], FRAMES_PER_PACKET);
        return;
      end
      if (!lane_enabled[lane]) begin
        model.dl_discards.add_exact();
        return;
      end
      model.dl_packets.add_exact();
      if (!lt_known) return;
      frame_early = frame_abs(cycle + DL_CHECK_EARLIEST);
      frame_late = frame_abs(cycle + DL_CHECK_LATEST);

      // a packet sent alone on the fabric reaches the check after a known delay
      if (packet.check_delay >= 0) begin
        frame_early = frame_abs(cycle + packet.check_delay);
        frame_late = frame_early;
      end
      verdict_early = model.classify(lane, axc, model.frame_difference(packet.pt_frame, frame_early));
      verdict_late = model.classify(lane, axc, model.frame_difference(packet.pt_frame, frame_late));
      if (verdict_early == verdict_late) begin
        case (verdict_early)
          DL_LATE: begin
            model.lane_count[lane].drops_late.add_exact();
            model.lane_count[lane].drops_axc[axc].add_exact();
          end
          DL_EARLY: begin
            model.lane_count[lane].drops_early.add_exact();
            model.lane_count[lane].drops_axc[axc].add_exact();
          end
          default: begin
            if (packet.kind == DL_BAD_LENGTH) begin
              model.lane_count[lane].length_errors.add_exact();
            end else if (packet.gaps.size() > 0) begin
              // decide at the last beat whether gaps have used up the lead
              packet.deferred = 1;
              packet.play_frame = packet.pt_frame + model.offset[lane][axc];
            end else begin
              model.jb_write(lane, axc, packet.pt_frame + model.offset[lane][axc], packet.pt_frame, 0);
            end
            dl_note_lead(model.frame_difference(packet.pt_frame, frame_late));
          end
        endcase
      end else begin
        progress($sformatf("note: lane %0d axc %0d packet for frame %0d checked near a frame edge (first beat in cycle %0d of the frame), outcome left open",
                           lane, axc, packet.pt_frame, lmod(lt_abs(cycle), 32)));
        model.lane_count[lane].drops_late.add_maybe();
        model.lane_count[lane].drops_early.add_maybe();
        model.lane_count[lane].drops_axc[axc].add_maybe();
        if (packet.kind == DL_BAD_LENGTH) model.lane_count[lane].length_errors.add_maybe();
        else model.jb_write(lane, axc, packet.pt_frame + model.offset[lane][axc], packet.pt_frame, 1);
      end
    endfunction

    // downlink packet with gaps: model the lane's second look at the lead at its last beat
    static function void dl_last_beat(input FhgDlPacket packet, input longint cycle);
      bit late_early;
      bit late_late;
      int lane;
      int axc;
      if (!packet.deferred) return;
      packet.deferred = 0;
      lane = packet.lane;
      axc = packet.axc;
      late_early = model.late_at_last_beat(packet.play_frame, frame_abs(cycle + DL_LAST_EARLIEST),
                                           int'(lmod(lt_abs(cycle + DL_LAST_EARLIEST), 32)));
      late_late = model.late_at_last_beat(packet.play_frame, frame_abs(cycle + DL_LAST_LATEST),
                                          int'(lmod(lt_abs(cycle + DL_LAST_LATEST), 32)));
      if (late_early && late_late) begin
        model.lane_count[lane].drops_late.add_exact();
        model.lane_count[lane].drops_axc[axc].add_exact();
        if (verbose) progress($sformatf("lane %0d axc %0d packet for frame %0d ends too late and is dropped", lane, axc, packet.pt_frame));
      end else if (!late_early && !late_late) begin
        model.jb_write(lane, axc, packet.play_frame, packet.pt_frame, 0);
      end else begin
        progress($sformatf("note: lane %0d axc %0d packet for frame %0d ends at the limit of its lead (last beat in cycle %0d of the frame), outcome left open",
                           lane, axc, packet.pt_frame, lmod(lt_abs(cycle), 32)));
        model.lane_count[lane].drops_late.add_maybe();
        model.lane_count[lane].drops_axc[axc].add_maybe();
        model.jb_write(lane, axc, packet.play_frame, packet.pt_frame, 1);
      end
    endfunction

    // build a downlink packet
    static function FhgDlPacket dl_make(input int lane, input int axc, input longint pt_frame, input dl_kind_e kind,
                                           input bit vlan, input int low_bits);
      FhgDlPacket packet;
      int w;
      logic [7:0] flow;
      logic [7:0] sub;
      logic [23:0] pt;
      int length;
      longint frame_mod;

      packet = new();
      packet.lane = lane;
      packet.axc = axc;
      packet.pt_frame = pt_frame;
      packet.kind = kind;
      w = model.width[lane][axc];
      flow = (kind == DL_INVALID_FLOW) ? 8'hFF : 8'(lane * FLOWS_PER_LANE + axc);
      sub = (kind == DL_BAD_SUBTYPE) ? (model.subtype ^ 8'h5A) : model.subtype;
      frame_mod = lmod(pt_frame, FRAME_MODULUS);
      pt = 24'(frame_mod * 32 + (low_bits & 31));
      length = (kind == DL_BAD_LENGTH) ? 2 * w - 2 : 2 * w;
      model.build_header(48'h02_FA_B0_00_00_01, 48'h02_FA_B0_00_00_02, vlan, 16'h6001, sub, flow, length, pt, packet.bytes);
      if (kind == DL_BAD_ETHERTYPE) begin
        packet.bytes[vlan ? 16 : 12] = 8'h88;
        packet.bytes[vlan ? 17 : 13] = 8'hB5;
      end
      model.dl_payload(lane, axc, pt_frame, w, packet.bytes);
      if (kind == DL_BAD_LENGTH) begin
        void'(packet.bytes.pop_back());
        void'(packet.bytes.pop_back());
      end
      model.pad_frame(packet.bytes);
      return packet;
    endfunction

  endclass

endpackage
