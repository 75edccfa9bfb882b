// Flow context port arbiter

module top_flowctx_arb (
  input  logic        clk,
  input  logic        rst_n,

  // depacketizer lookup, always granted
  input  logic        lookup_req,
  input  logic [7:0]  lookup_addr,
  output logic        lookup_rvalid,

  // packetizer read and write-back
  input  logic        packet_req,
  input  logic        packet_write,
  input  logic [7:0]  packet_addr,
  input  logic [63:0] packet_wdata,
  input  logic        packet_busy,
  output logic        packet_gnt,
  output logic        packet_rvalid,

  // register access
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_gnt,
  output logic        reg_rvalid,
  output logic        reg_waiting,

  // read data for every requester
  output logic [63:0] rdata,

  // memory pins, registered here at the macro edge
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_bm,
  input  logic [63:0] mem_dout
);

  logic       lookup_gnt;
  logic [2:0] read_issue;
  logic [2:0] read_stage1;
  logic [2:0] read_stage2;
  logic       lookup_rvalid_q;
  logic       packet_rvalid_q;
  logic       reg_rvalid_q;

  // Grant in fixed priority. A register access also waits out a packetizer
  // read-modify-write so that the packetizer write-back lands first.
  assign lookup_gnt  = lookup_req;
  assign packet_gnt  = packet_req && !lookup_req;
  assign reg_gnt     = reg_req && !lookup_req && !packet_req && !packet_busy;
  assign reg_waiting = reg_req;

  assign read_issue = {reg_gnt && !reg_write, packet_gnt && !packet_write, lookup_gnt};

  // register the memory inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= lookup_gnt || packet_gnt || reg_gnt;
      mem_wen <= (packet_gnt && packet_write) || (reg_gnt && reg_write);
      mem_ren <= (read_issue != 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_gnt) begin
      mem_addr <= lookup_addr;
    end else if (packet_gnt) begin
      mem_addr <= packet_addr;
      mem_din  <= packet_wdata;
    end else if (reg_gnt) begin
      mem_addr <= reg_addr;
      mem_din  <= reg_wdata;
    end
  end

  assign mem_bm = '1;

  // follow each read through the macro and register its data at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1     <= '0;
      read_stage2     <= '0;
      lookup_rvalid_q <= 1'b0;
      packet_rvalid_q <= 1'b0;
      reg_rvalid_q    <= 1'b0;
    end else begin
      read_stage1     <= read_issue;
      read_stage2     <= read_stage1;
      lookup_rvalid_q <= read_stage2[0];
      packet_rvalid_q <= read_stage2[1];
      reg_rvalid_q    <= read_stage2[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2 != 3'b000) begin
      rdata <= mem_dout;
    end
  end

  assign lookup_rvalid = lookup_rvalid_q;
  assign packet_rvalid = packet_rvalid_q;
  assign reg_rvalid    = reg_rvalid_q;

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // check the port rules
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    $onehot0({lookup_gnt, packet_gnt, reg_gnt}))
    else $error("two grants on the flow context port");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    reg_gnt |-> !packet_busy)
    else $error("register access inside a packetizer read-modify-write");

endmodule
