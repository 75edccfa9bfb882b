// Chinook-FHG reference model

`timescale 1ns/1ps

package fhg_model_pkg;

  localparam int NUM_LANES = 4;
  localparam int NUM_AXC = 8;
  localparam int FLOWS_PER_LANE = 16;
  localparam int WINDOW_LO_RESET = 3;
  localparam int JB_LEAD_MIN = 5;
  localparam int JB_LEAD_MAX = 50;
  localparam int LT_MODULUS = 9830400;
  localparam int FRAME_MODULUS = 307200;
  localparam int CYCLES_PER_RADIO_FRAME = 1228800;
  localparam int SLOTS = 68;
  localparam int FRAMES_PER_PACKET = 16;
  localparam int FRAME_BYTES_MIN = 60;
  localparam int JB_FRAMES = 1024;
  localparam int UL_GIVE_UP_LAG = 31;

  typedef logic [7:0] byte_q_t[$];

  // hash for stimulus patterns
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // uplink IQ word k (0..29) of basic frame seq sent on lane
  function automatic logic [15:0] ul_iq_word(input int lane, input longint seq, input int k);
    logic [31:0] key;
    key = (32'(lane) << 30) ^ (32'(seq) << 5) ^ 32'(k);
    return mix32(key)[15:0];
  endfunction

  // downlink container field for a frame (absolute frame number)
  function automatic logic [59:0] dl_field(input int lane, input int axc, input longint frame, input int width);
    logic [31:0] key;
    logic [63:0] value;
    logic [59:0] mask;
    key = (32'(lane) << 30) ^ (32'(axc) << 25) ^ 32'(frame & 64'h1ff_ffff);
    value = {mix32(key ^ 32'h9e3779b9), mix32(key)};
    mask = (60'd1 << width) - 60'd1;
    return value[59:0] & mask;
  endfunction

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int imax(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int imin(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // modulo that is never negative
  function automatic longint lmod(input longint value, input longint modulus);
    longint r;
    r = value % modulus;
    if (r < 0) r += modulus;
    return r;
  endfunction

  // IQ block of one basic frame
  function automatic logic [479:0] ul_iq_block(input int lane, input longint seq);
    logic [479:0] block;
    for (int k = 0; k < 30; k++) begin
      block[16*k +: 16] = ul_iq_word(lane, seq, k);
    end
    return block;
  endfunction

  function automatic logic [59:0] field_of(input logic [479:0] block, input int start, input int width);
    logic [479:0] shifted;
    logic [59:0] mask;
    shifted = block >> start;
    mask = (60'd1 << width) - 60'd1;
    return shifted[59:0] & mask;
  endfunction

  // range of a count that a test could not pin to one value
  class FhgCount;
    longint lo;
    longint hi;

    function new();
      lo = 0;
      hi = 0;
    endfunction

    function void add_exact();
      lo++;
      hi++;
    endfunction

    function void add_maybe();
      hi++;
    endfunction

    function void clear();
      lo = 0;
      hi = 0;
    endfunction

    function bit holds(input longint value);
      return (value >= lo) && (value <= hi);
    endfunction
  endclass

  // expected counters of one lane
  class FhgLaneCounters;
    FhgCount drops_late;
    FhgCount drops_early;
    FhgCount length_errors;
    FhgCount drops_axc[NUM_AXC];

    function new();
      drops_late = new();
      drops_early = new();
      length_errors = new();
      foreach (drops_axc[c]) drops_axc[c] = new();
    endfunction

    function void clear();
      drops_late.clear();
      drops_early.clear();
      length_errors.clear();
      foreach (drops_axc[c]) drops_axc[c].clear();
    endfunction
  endclass

  // outcome of the presentation-time check
  typedef enum int {DL_ACCEPT = 0, DL_LATE = 1, DL_EARLY = 2} dl_verdict_e;

  class FhgRefModel;
    // mapping table and derived bases
    int width[NUM_LANES][NUM_AXC];
    int start[NUM_LANES][NUM_AXC];

    // header fields
    logic [47:0] src_mac;
    logic [47:0] dst_mac[256];
    logic [7:0] subtype;
    bit vlan_en;
    logic [15:0] vlan_tci;

    // downlink timing registers
    int win_lo[NUM_LANES];
    int win_hi[NUM_LANES];
    int offset[NUM_LANES][NUM_AXC];

    // jitter buffer contents by playout frame
    longint jb_tag[NUM_LANES][NUM_AXC][JB_FRAMES];
    longint jb_source[NUM_LANES][NUM_AXC][JB_FRAMES];
    bit jb_dont_care[NUM_LANES][NUM_AXC][JB_FRAMES];

    // counters
    FhgLaneCounters lane_count[NUM_LANES];
    FhgCount ul_packets;
    FhgCount ul_discards;
    FhgCount dl_packets;
    FhgCount dl_discards;

    function new();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_count[lane] = new();
        win_lo[lane] = WINDOW_LO_RESET;
        win_hi[lane] = JB_LEAD_MAX;
        for (int c = 0; c < NUM_AXC; c++) begin
          width[lane][c] = 0;
          start[lane][c] = 0;
          offset[lane][c] = 0;
        end
      end
      ul_packets = new();
      ul_discards = new();
      dl_packets = new();
      dl_discards = new();
      src_mac = '0;
      subtype = '0;
      vlan_en = 0;
      vlan_tci = '0;
      foreach (dst_mac[e]) dst_mac[e] = '0;
      clear_jitter_buffers();
    endfunction

    function void clear_jitter_buffers();
      for (int lane = 0; lane < NUM_LANES; lane++) clear_lane_buffer(lane);
    endfunction

    function void clear_lane_buffer(input int lane);
      for (int c = 0; c < NUM_AXC; c++) begin
        for (int f = 0; f < JB_FRAMES; f++) begin
          jb_tag[lane][c][f] = -1;
          jb_source[lane][c][f] = -1;
          jb_dont_care[lane][c][f] = 0;
        end
      end
    endfunction

    // mark a frame range whose contents a test cannot predict
    function void lane_dont_care(input int lane, input longint first_frame, input int frames);
      for (longint f = first_frame; f < first_frame + frames; f++) begin
        for (int c = 0; c < NUM_AXC; c++) begin
          jb_tag[lane][c][lmod(f, JB_FRAMES)] = f;
          jb_dont_care[lane][c][lmod(f, JB_FRAMES)] = 1;
        end
      end
    endfunction

    function void reset_registers();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        win_lo[lane] = WINDOW_LO_RESET;
        win_hi[lane] = JB_LEAD_MAX;
        for (int c = 0; c < NUM_AXC; c++) begin
          width[lane][c] = 0;
          start[lane][c] = 0;
          offset[lane][c] = 0;
        end
        lane_count[lane].clear();
      end
      src_mac = '0;
      subtype = '0;
      vlan_en = 0;
      vlan_tci = '0;
      ul_packets.clear();
      ul_discards.clear();
      dl_packets.clear();
      dl_discards.clear();
    endfunction

    // receive buffer base of a container, in words
    function int rx_base(input int lane, input int axc);
      int sum;
      sum = 0;
      for (int j = 0; j < axc; j++) sum += width[lane][j];
      return sum;
    endfunction

    // jitter buffer base of a container, in bits
    function int jb_base(input int lane, input int axc);
      return 68 * rx_base(lane, axc);
    endfunction

    // pack 16 container fields into payload bytes
    function void pack_payload(input logic [59:0] fields[FRAMES_PER_PACKET], input int w, ref logic [7:0] bytes[$]);
      logic [959:0] bits;
      logic [959:0] part;
      bits = '0;
      for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
        part = 960'(fields[f]);
        bits = bits | (part << (f * w));
      end
      for (int b = 0; b < 2 * w; b++) bytes.push_back(bits[8*b +: 8]);
    endfunction

    // unpack payload bytes into 16 container fields
    function void unpack_payload(input logic [7:0] bytes[$], input int first, input int w, output logic [59:0] fields[FRAMES_PER_PACKET]);
      logic [959:0] bits;
      logic [959:0] shifted;
      logic [59:0] mask;
      bits = '0;
      for (int b = 0; b < 2 * w; b++) bits[8*b +: 8] = bytes[first + b];
      mask = (60'd1 << w) - 60'd1;
      for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
        shifted = bits >> (f * w);
        fields[f] = shifted[59:0] & mask;
      end
    endfunction

    function void push_mac(input logic [47:0] mac, ref logic [7:0] bytes[$]);
      for (int i = 5; i >= 0; i--) bytes.push_back(mac[8*i +: 8]);
    endfunction

    // Ethernet and RoE header
    function void build_header(input logic [47:0] dst, input logic [47:0] src, input bit vlan, input logic [15:0] tci,
                               input logic [7:0] sub, input logic [7:0] flow, input int length, input logic [23:0] time24,
                               ref logic [7:0] bytes[$]);
      push_mac(dst, bytes);
      push_mac(src, bytes);
      if (vlan) begin
        bytes.push_back(8'h81);
        bytes.push_back(8'h00);
        bytes.push_back(tci[15:8]);
        bytes.push_back(tci[7:0]);
      end
      bytes.push_back(8'hFC);
      bytes.push_back(8'h3D);
      bytes.push_back(sub);
      bytes.push_back(flow);
      bytes.push_back(8'(length >> 8));
      bytes.push_back(8'(length));
      bytes.push_back(8'h00);
      bytes.push_back(time24[23:16]);
      bytes.push_back(time24[15:8]);
      bytes.push_back(time24[7:0]);
    endfunction

    // uplink payload of container axc over frames seq0..seq0+15
    function void ul_payload(input int lane, input int axc, input longint seq0, ref logic [7:0] bytes[$]);
      logic [59:0] fields[FRAMES_PER_PACKET];
      for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
        fields[f] = field_of(ul_iq_block(lane, seq0 + f), start[lane][axc], width[lane][axc]);
      end
      pack_payload(fields, width[lane][axc], bytes);
    endfunction

    // whole uplink packet as the packetizer should send it
    function void ul_packet(input int lane, input int axc, input longint seq0, input logic [23:0] capture,
                            input logic [47:0] dst, input bit vlan, ref logic [7:0] bytes[$]);
      build_header(dst, src_mac, vlan, vlan_tci, subtype, 8'(lane * FLOWS_PER_LANE + axc), 2 * width[lane][axc], capture, bytes);
      ul_payload(lane, axc, seq0, bytes);
      pad_frame(bytes);
    endfunction

    // pad a frame with zero bytes to the Ethernet minimum without FCS
    function void pad_frame(ref logic [7:0] bytes[$]);
      while (bytes.size() < FRAME_BYTES_MIN) bytes.push_back(8'h00);
    endfunction

    // downlink payload for presentation frame first_frame
    function void dl_payload(input int lane, input int axc, input longint first_frame, input int w, ref logic [7:0] bytes[$]);
      logic [59:0] fields[FRAMES_PER_PACKET];
      for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
        fields[f] = dl_field(lane, axc, first_frame + f, w);
      end
      pack_payload(fields, w, bytes);
    endfunction

    // effective window of a container, offset folded in
    function int window_lo(input int lane, input int axc);
      return imax(win_lo[lane], JB_LEAD_MIN - offset[lane][axc]);
    endfunction

    function int window_hi(input int lane, input int axc);
      return imin(win_hi[lane], JB_LEAD_MAX - offset[lane][axc]);
    endfunction

    // nearest frame difference of a presentation frame against the frame of the check
    function longint frame_difference(input longint pt_frame, input longint check_frame);
      longint d;
      d = lmod(pt_frame - check_frame, FRAME_MODULUS);
      if (d >= FRAME_MODULUS / 2) d -= FRAME_MODULUS;
      return d;
    endfunction

    function dl_verdict_e classify(input int lane, input int axc, input longint d);
      if (d < window_lo(lane, axc)) return DL_LATE;
      if (d > window_hi(lane, axc)) return DL_EARLY;
      return DL_ACCEPT;
    endfunction

    // Second look at the lead when the last payload beat reaches the lane. A packet without gaps at
    // the lower bound of 5 frames ends by cycle 6 of frame first - 4 at the latest, and one that
    // ends later is dropped as late.
    function bit late_at_last_beat(input longint first_frame, input longint frame, input int phase);
      longint lead;
      lead = first_frame - frame;
      return (lead < 4) || (lead == 4 && phase > 6);
    endfunction

    // An uplink packet whose copy has not ended is given up once the demapper has completed
    // UL_GIVE_UP_LAG frames counted from the packet's first frame.
    function bit ul_given_up(input longint frames_completed);
      return frames_completed >= UL_GIVE_UP_LAG;
    endfunction

    // first playout frame of an accepted packet (slot = lt_slot + d + offset, slot follows frame)
    function longint first_play_frame(input int lane, input int axc, input longint check_frame, input longint d);
      return check_frame + d + offset[lane][axc];
    endfunction

    // write an accepted packet into the playout model
    function void jb_write(input int lane, input int axc, input longint play_frame, input longint source_frame, input bit dont_care);
      for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
        int index;
        index = int'(lmod(play_frame + f, JB_FRAMES));
        jb_tag[lane][axc][index] = play_frame + f;
        jb_source[lane][axc][index] = source_frame + f;
        jb_dont_care[lane][axc][index] = dont_care;
      end
    endfunction

    // expected field on the wire for a frame: packet data, or zero for an empty slot
    function void expected_field(input int lane, input int axc, input longint frame,
                                 output logic [59:0] value, output bit dont_care, output bit from_packet);
      int index;
      index = int'(lmod(frame, JB_FRAMES));
      dont_care = 0;
      from_packet = 0;
      value = '0;
      if (jb_tag[lane][axc][index] == frame) begin
        dont_care = jb_dont_care[lane][axc][index];
        if (jb_source[lane][axc][index] >= 0) begin
          value = dl_field(lane, axc, jb_source[lane][axc][index], width[lane][axc]);
          from_packet = 1;
        end
      end
    endfunction
  endclass

endpackage
