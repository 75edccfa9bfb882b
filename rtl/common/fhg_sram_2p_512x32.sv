// Two-port 512x32 SRAM

module fhg_sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout
);

  // DLY tied high as the datasheet asks, BIST port unused
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

`ifndef SYNTHESIS
  // check port collisions
  // A port B read within one period of a port A write to the same word, on either side, returns
  // undefined data. A pair collides when the later access comes before the next edge of the
  // earlier access's clock and within that clock's last period, so a stopped clock raises none.
  realtime a_edge = -1.0;
  realtime b_edge = -1.0;
  realtime a_period = 0.0;
  realtime b_period = 0.0;
  realtime write_time [512];
  realtime read_time [512];
  bit      written [512];
  bit      read_once [512];
  longint  writes = 0;
  longint  reads = 0;
  longint  collisions = 0;
  realtime closest = -1.0;

  // check each write against the last read of its word
  always @(posedge a_clk) begin
    if (a_edge >= 0.0) a_period = $realtime - a_edge;
    a_edge = $realtime;
    if (a_men === 1'b1 && a_wen === 1'b1 && (|a_bm) === 1'b1 && !$isunknown(a_addr)) begin
      writes++;
      if (read_once[a_addr]) begin
        if (closest < 0.0 || $realtime - read_time[a_addr] < closest) closest = $realtime - read_time[a_addr];
        if (read_time[a_addr] == b_edge && $realtime - read_time[a_addr] < b_period) begin
          collisions++;
          $error("%m: word %0d read at %0.3f ns and written at %0.3f ns", a_addr, read_time[a_addr], $realtime);
        end
      end
      written[a_addr] = 1'b1;
      write_time[a_addr] = $realtime;
    end
  end

  // check each read against the last write of its word
  always @(posedge b_clk) begin
    if (b_edge >= 0.0) b_period = $realtime - b_edge;
    b_edge = $realtime;
    if (b_men === 1'b1 && b_ren === 1'b1 && !$isunknown(b_addr)) begin
      reads++;
      if (written[b_addr]) begin
        if (closest < 0.0 || $realtime - write_time[b_addr] < closest) closest = $realtime - write_time[b_addr];
        if (write_time[b_addr] == a_edge && $realtime - write_time[b_addr] < a_period) begin
          collisions++;
          $error("%m: word %0d written at %0.3f ns and read at %0.3f ns", b_addr, write_time[b_addr], $realtime);
        end
      end
      read_once[b_addr] = 1'b1;
      read_time[b_addr] = $realtime;
    end
  end

  // report the closest approach, -1 ns where no word was both written and read
  final begin
    $display("port check of %m: %0d writes, %0d reads, closest write and read of one word %0.3f ns apart, %0d collisions",
             writes, reads, closest, collisions);
  end
`endif

endmodule
