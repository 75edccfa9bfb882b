// Reference model self-test

`timescale 1ns/1ps

module fhg_model_selftest;
  import fhg_model_pkg::*;

  FhgRefModel model;
  int errors = 0;

  function automatic void expect_bytes(input string what, input logic [7:0] got[$], input logic [7:0] want[$]);
    if (got.size() != want.size()) begin
      $display("ERROR %s: %0d bytes, expected %0d", what, got.size(), want.size());
      errors++;
      return;
    end
    foreach (want[i]) begin
      if (got[i] !== want[i]) begin
        $display("ERROR %s: byte %0d is %02h, expected %02h", what, i, got[i], want[i]);
        errors++;
        return;
      end
    end
    $display("selftest %s: %0d bytes match", what, want.size());
  endfunction

  function automatic void expect_value(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("ERROR %s: %0d, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("selftest %s: %0d", what, got);
    end
  endfunction

  initial begin
    logic [7:0] got[$];
    logic [7:0] want[$];
    logic [59:0] fields[FRAMES_PER_PACKET];
    logic [59:0] back[FRAMES_PER_PACKET];
    logic [479:0] block;
    logic [59:0] value;
    bit dont_care;
    bit from_packet;

    model = new();

    // check an uplink header by hand
    model.build_header(48'h02_11_22_33_44_55, 48'h02_AA_BB_CC_DD_EE, 0, 16'h0, 8'h10, 8'h25, 60, 24'h123456, got);
    want = '{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h02, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'hEE,
             8'hFC, 8'h3D, 8'h10, 8'h25, 8'h00, 8'h3C, 8'h00, 8'h12, 8'h34, 8'h56};
    expect_bytes("header", got, want);

    // check a tagged header by hand
    got.delete();
    model.build_header(48'h02_11_22_33_44_55, 48'h02_AA_BB_CC_DD_EE, 1, 16'hA00B, 8'h10, 8'h3F, 120, 24'h96_0000, got);
    want = '{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h02, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'hEE,
             8'h81, 8'h00, 8'hA0, 8'h0B, 8'hFC, 8'h3D, 8'h10, 8'h3F, 8'h00, 8'h78, 8'h00, 8'h96, 8'h00, 8'h00};
    expect_bytes("tagged header", got, want);

    // pack 16-bit fields
    got.delete();
    want.delete();
    for (int f = 0; f < FRAMES_PER_PACKET; f++) fields[f] = 60'(16'hA000 + f);
    model.pack_payload(fields, 16, got);
    for (int f = 0; f < FRAMES_PER_PACKET; f++) begin
      want.push_back(8'(f));
      want.push_back(8'hA0);
    end
    expect_bytes("payload w16", got, want);

    // pack 30-bit fields across byte edges
    got.delete();
    want.delete();
    foreach (fields[f]) fields[f] = '0;
    fields[0] = 60'h3FFF_FFFF;
    fields[2] = 60'h1;
    fields[15] = 60'h2000_0000;
    model.pack_payload(fields, 30, got);
    for (int b = 0; b < 60; b++) want.push_back(8'h00);
    want[0] = 8'hFF;
    want[1] = 8'hFF;
    want[2] = 8'hFF;
    want[3] = 8'h3F;
    want[7] = 8'h10;
    want[59] = 8'h80;
    expect_bytes("payload w30", got, want);

    // unpack back
    model.unpack_payload(got, 0, 30, back);
    foreach (fields[f]) begin
      if (back[f] !== fields[f]) begin
        $display("ERROR unpack frame %0d: %h, expected %h", f, back[f], fields[f]);
        errors++;
      end
    end

    // pack 60-bit fields of a full-load container and unpack them again
    got.delete();
    for (int f = 0; f < FRAMES_PER_PACKET; f++) fields[f] = {mix32(32'(f)), mix32(32'(f + 100))} >> 4;
    model.pack_payload(fields, 60, got);
    expect_value("payload w60 bytes", got.size(), 120);
    expect_value("payload w60 byte 7", got[7], {fields[1][3:0], fields[0][59:56]});
    model.unpack_payload(got, 0, 60, back);
    foreach (fields[f]) begin
      if (back[f] !== fields[f]) begin
        $display("ERROR unpack w60 frame %0d: %h, expected %h", f, back[f], fields[f]);
        errors++;
      end
    end

    // extract a field that spans two IQ words
    for (int k = 0; k < 30; k++) block[16*k +: 16] = 16'(k);
    value = field_of(block, 20, 24);
    expect_value("field start 20 width 24", value, 60'h2000);
    value = field_of(block, 464, 16);
    expect_value("field of word 29", value, 29);

    // window with the offset folded in
    model.offset[1][2] = -6;
    model.offset[1][3] = 20;
    expect_value("lo_eff offset -6", model.window_lo(1, 2), 11);
    expect_value("hi_eff offset 20", model.window_hi(1, 3), 30);
    expect_value("hi_eff offset 0", model.window_hi(1, 0), 50);
    expect_value("d 10 late", model.classify(1, 2, 10), DL_LATE);
    expect_value("d 11 accepted", model.classify(1, 2, 11), DL_ACCEPT);
    expect_value("d 30 accepted", model.classify(1, 3, 30), DL_ACCEPT);
    expect_value("d 31 early", model.classify(1, 3, 31), DL_EARLY);
    expect_value("d 50 accepted", model.classify(1, 0, 50), DL_ACCEPT);
    expect_value("d 51 early", model.classify(1, 0, 51), DL_EARLY);
    expect_value("difference across the wrap", model.frame_difference(2, 307199), 3);
    expect_value("difference before the wrap", model.frame_difference(307190, 3), -13);
    expect_value("first play frame", model.first_play_frame(1, 3, 1000, 10), 1030);

    // playout: packet data where written, zero elsewhere
    model.width[1][3] = 30;
    model.jb_write(1, 3, 1030, 1010, 0);
    model.expected_field(1, 3, 1031, value, dont_care, from_packet);
    expect_value("played frame 1031", value, dl_field(1, 3, 1011, 30));
    expect_value("played frame 1031 from packet", from_packet, 1);
    model.expected_field(1, 3, 1046, value, dont_care, from_packet);
    expect_value("empty frame 1046", value, 0);
    expect_value("empty frame 1046 from packet", from_packet, 0);
    model.expected_field(1, 3, 1030 + JB_FRAMES, value, dont_care, from_packet);
    expect_value("stale frame one lap later", value, 0);

    // receive buffer bases
    for (int c = 0; c < NUM_AXC; c++) model.width[2][c] = (c == 4) ? 0 : 60;
    expect_value("rx_base 5", model.rx_base(2, 5), 240);
    expect_value("jb_base 5", model.jb_base(2, 5), 16320);
    expect_value("rx_base 7", model.rx_base(2, 7), 360);

    if (errors == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
