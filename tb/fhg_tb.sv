// Chinook-FHG top-level testbench

`timescale 1ns/1ps

module fhg_tb;
  import fhg_model_pkg::*;
  import fhg_bench_pkg::*;
  import fhg_test_pkg::*;

  fhg_bench_if bif ();

  logic [91:0] scan_in;
  wire [91:0] scan_out;
  wire [15:0] phy_rx_data[4];
  wire phy_rx_k[4];
  wire [15:0] phy_tx_data[4];
  wire phy_tx_k[4];
  wire dut_s_axis_tready;
  wire [127:0] dut_m_axis_tdata;
  wire [15:0] dut_m_axis_tkeep;
  wire dut_m_axis_tlast;
  wire dut_m_axis_tvalid;
  wire dut_s_axil_awready;
  wire dut_s_axil_wready;
  wire [1:0] dut_s_axil_bresp;
  wire dut_s_axil_bvalid;
  wire dut_s_axil_arready;
  wire [31:0] dut_s_axil_rdata;
  wire [1:0] dut_s_axil_rresp;
  wire dut_s_axil_rvalid;

  // Delay the synchronous inputs by 1 ns after the edge that launched them. The design's clocks
  // pass through muxes and gates, and without the delay Verilator can let a flop take a value
  // driven at its own edge. The pins start at 0, because a change made at time 0 can come before
  // the delay blocks wait for it.
  localparam real INPUT_DELAY_NS = 1.0;
  logic [127:0] pin_s_axis_tdata = '0;
  logic [15:0] pin_s_axis_tkeep = '0;
  logic pin_s_axis_tlast = '0;
  logic pin_s_axis_tvalid = '0;
  logic pin_m_axis_tready = '0;
  logic [15:0] pin_s_axil_awaddr = '0;
  logic pin_s_axil_awvalid = '0;
  logic [31:0] pin_s_axil_wdata = '0;
  logic [3:0] pin_s_axil_wstrb = '0;
  logic pin_s_axil_wvalid = '0;
  logic pin_s_axil_bready = '0;
  logic [15:0] pin_s_axil_araddr = '0;
  logic pin_s_axil_arvalid = '0;
  logic pin_s_axil_rready = '0;
  logic pin_tu_frame_pulse = '0;
  logic [63:0] pin_tu_tod = '0;
  logic [15:0] pin_phy_rx_data[4] = '{default: '0};
  logic pin_phy_rx_k[4] = '{default: 1'b0};

  always @(bif.s_axis_tdata) pin_s_axis_tdata <= #(INPUT_DELAY_NS) bif.s_axis_tdata;
  always @(bif.s_axis_tkeep) pin_s_axis_tkeep <= #(INPUT_DELAY_NS) bif.s_axis_tkeep;
  always @(bif.s_axis_tlast) pin_s_axis_tlast <= #(INPUT_DELAY_NS) bif.s_axis_tlast;
  always @(bif.s_axis_tvalid) pin_s_axis_tvalid <= #(INPUT_DELAY_NS) bif.s_axis_tvalid;
  always @(bif.m_axis_tready) pin_m_axis_tready <= #(INPUT_DELAY_NS) bif.m_axis_tready;
  always @(bif.s_axil_awaddr) pin_s_axil_awaddr <= #(INPUT_DELAY_NS) bif.s_axil_awaddr;
  always @(bif.s_axil_awvalid) pin_s_axil_awvalid <= #(INPUT_DELAY_NS) bif.s_axil_awvalid;
  always @(bif.s_axil_wdata) pin_s_axil_wdata <= #(INPUT_DELAY_NS) bif.s_axil_wdata;
  always @(bif.s_axil_wstrb) pin_s_axil_wstrb <= #(INPUT_DELAY_NS) bif.s_axil_wstrb;
  always @(bif.s_axil_wvalid) pin_s_axil_wvalid <= #(INPUT_DELAY_NS) bif.s_axil_wvalid;
  always @(bif.s_axil_bready) pin_s_axil_bready <= #(INPUT_DELAY_NS) bif.s_axil_bready;
  always @(bif.s_axil_araddr) pin_s_axil_araddr <= #(INPUT_DELAY_NS) bif.s_axil_araddr;
  always @(bif.s_axil_arvalid) pin_s_axil_arvalid <= #(INPUT_DELAY_NS) bif.s_axil_arvalid;
  always @(bif.s_axil_rready) pin_s_axil_rready <= #(INPUT_DELAY_NS) bif.s_axil_rready;
  always @(bif.tu_frame_pulse) pin_tu_frame_pulse <= #(INPUT_DELAY_NS) bif.tu_frame_pulse;
  always @(bif.tu_tod) pin_tu_tod <= #(INPUT_DELAY_NS) bif.tu_tod;
  // Copy each input to its pin once at the start too. A signal whose random start value equals
  // the first value the bench writes never changes, so the copies above would never fire for it.
  initial begin
    #(INPUT_DELAY_NS);
    pin_s_axis_tdata = bif.s_axis_tdata;
    pin_s_axis_tkeep = bif.s_axis_tkeep;
    pin_s_axis_tlast = bif.s_axis_tlast;
    pin_s_axis_tvalid = bif.s_axis_tvalid;
    pin_m_axis_tready = bif.m_axis_tready;
    pin_s_axil_awaddr = bif.s_axil_awaddr;
    pin_s_axil_awvalid = bif.s_axil_awvalid;
    pin_s_axil_wdata = bif.s_axil_wdata;
    pin_s_axil_wstrb = bif.s_axil_wstrb;
    pin_s_axil_wvalid = bif.s_axil_wvalid;
    pin_s_axil_bready = bif.s_axil_bready;
    pin_s_axil_araddr = bif.s_axil_araddr;
    pin_s_axil_arvalid = bif.s_axil_arvalid;
    pin_s_axil_rready = bif.s_axil_rready;
    pin_tu_frame_pulse = bif.tu_frame_pulse;
    pin_tu_tod = bif.tu_tod;
    for (int lane = 0; lane < 4; lane++) begin
      pin_phy_rx_data[lane] = phy_rx_data[lane];
      pin_phy_rx_k[lane] = phy_rx_k[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_phy_pins
    always @(phy_rx_data[lane]) pin_phy_rx_data[lane] <= #(INPUT_DELAY_NS) phy_rx_data[lane];
    always @(phy_rx_k[lane]) pin_phy_rx_k[lane] <= #(INPUT_DELAY_NS) phy_rx_k[lane];
  end

  fhg_top dut (
    .clk_core(bif.clk_core),
    .clk_cfg(bif.clk_cfg),
    .clk_rx0(bif.clk_rx[0]),
    .clk_rx1(bif.clk_rx[1]),
    .clk_rx2(bif.clk_rx[2]),
    .clk_rx3(bif.clk_rx[3]),
    .clk_tx0(bif.clk_tx[0]),
    .clk_tx1(bif.clk_tx[1]),
    .clk_tx2(bif.clk_tx[2]),
    .clk_tx3(bif.clk_tx[3]),
    .clk_scan(bif.clk_scan),
    .rst_n(bif.rst_n),
    .test_mode(bif.test_mode),
    .scan_en(bif.scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(pin_s_axis_tdata),
    .s_axis_tkeep(pin_s_axis_tkeep),
    .s_axis_tlast(pin_s_axis_tlast),
    .s_axis_tvalid(pin_s_axis_tvalid),
    .s_axis_tready(dut_s_axis_tready),
    .m_axis_tdata(dut_m_axis_tdata),
    .m_axis_tkeep(dut_m_axis_tkeep),
    .m_axis_tlast(dut_m_axis_tlast),
    .m_axis_tvalid(dut_m_axis_tvalid),
    .m_axis_tready(pin_m_axis_tready),
    .s_axil_awaddr(pin_s_axil_awaddr),
    .s_axil_awvalid(pin_s_axil_awvalid),
    .s_axil_awready(dut_s_axil_awready),
    .s_axil_wdata(pin_s_axil_wdata),
    .s_axil_wstrb(pin_s_axil_wstrb),
    .s_axil_wvalid(pin_s_axil_wvalid),
    .s_axil_wready(dut_s_axil_wready),
    .s_axil_bresp(dut_s_axil_bresp),
    .s_axil_bvalid(dut_s_axil_bvalid),
    .s_axil_bready(pin_s_axil_bready),
    .s_axil_araddr(pin_s_axil_araddr),
    .s_axil_arvalid(pin_s_axil_arvalid),
    .s_axil_arready(dut_s_axil_arready),
    .s_axil_rdata(dut_s_axil_rdata),
    .s_axil_rresp(dut_s_axil_rresp),
    .s_axil_rvalid(dut_s_axil_rvalid),
    .s_axil_rready(pin_s_axil_rready),
    .tu_frame_pulse(pin_tu_frame_pulse),
    .tu_tod(pin_tu_tod),
    .phy0_rx_data(pin_phy_rx_data[0]),
    .phy0_rx_k(pin_phy_rx_k[0]),
    .phy0_tx_data(phy_tx_data[0]),
    .phy0_tx_k(phy_tx_k[0]),
    .phy0_los(bif.phy_los[0]),
    .phy1_rx_data(pin_phy_rx_data[1]),
    .phy1_rx_k(pin_phy_rx_k[1]),
    .phy1_tx_data(phy_tx_data[1]),
    .phy1_tx_k(phy_tx_k[1]),
    .phy1_los(bif.phy_los[1]),
    .phy2_rx_data(pin_phy_rx_data[2]),
    .phy2_rx_k(pin_phy_rx_k[2]),
    .phy2_tx_data(phy_tx_data[2]),
    .phy2_tx_k(phy_tx_k[2]),
    .phy2_los(bif.phy_los[2]),
    .phy3_rx_data(pin_phy_rx_data[3]),
    .phy3_rx_k(pin_phy_rx_k[3]),
    .phy3_tx_data(phy_tx_data[3]),
    .phy3_tx_k(phy_tx_k[3]),
    .phy3_los(bif.phy_los[3])
  );

  // Sample the design outputs half a cycle before the edge that uses them. The test classes
  // read them through the interface, and a continuous write into it keeps the scheduler busy.
  always @(negedge bif.clk_core) begin
    bif.s_axis_tready = dut_s_axis_tready;
    bif.m_axis_tdata = dut_m_axis_tdata;
    bif.m_axis_tkeep = dut_m_axis_tkeep;
    bif.m_axis_tlast = dut_m_axis_tlast;
    bif.m_axis_tvalid = dut_m_axis_tvalid;
    bif.s_axil_awready = dut_s_axil_awready;
    bif.s_axil_wready = dut_s_axil_wready;
    bif.s_axil_bresp = dut_s_axil_bresp;
    bif.s_axil_bvalid = dut_s_axil_bvalid;
    bif.s_axil_arready = dut_s_axil_arready;
    bif.s_axil_rdata = dut_s_axil_rdata;
    bif.s_axil_rresp = dut_s_axil_rresp;
    bif.s_axil_rvalid = dut_s_axil_rvalid;
  end

  // PHYs and their clocks
  fhg_clock_source #(.ID(0), .START_NS(1.37)) u_rx_clock0 (.clk(bif.clk_rx[0]));
  fhg_clock_source #(.ID(1), .START_NS(2.91)) u_rx_clock1 (.clk(bif.clk_rx[1]));
  fhg_clock_source #(.ID(2), .START_NS(0.53)) u_rx_clock2 (.clk(bif.clk_rx[2]));
  fhg_clock_source #(.ID(3), .START_NS(3.77)) u_rx_clock3 (.clk(bif.clk_rx[3]));
  fhg_clock_source #(.ID(4), .START_NS(2.23)) u_tx_clock0 (.clk(bif.clk_tx[0]));
  fhg_clock_source #(.ID(5), .START_NS(0.91)) u_tx_clock1 (.clk(bif.clk_tx[1]));
  fhg_clock_source #(.ID(6), .START_NS(3.31)) u_tx_clock2 (.clk(bif.clk_tx[2]));
  fhg_clock_source #(.ID(7), .START_NS(1.79)) u_tx_clock3 (.clk(bif.clk_tx[3]));

  fhg_phy_source #(.LANE(0)) u_phy_source0 (.clk(bif.clk_rx[0]), .data(phy_rx_data[0]), .k(phy_rx_k[0]));
  fhg_phy_source #(.LANE(1)) u_phy_source1 (.clk(bif.clk_rx[1]), .data(phy_rx_data[1]), .k(phy_rx_k[1]));
  fhg_phy_source #(.LANE(2)) u_phy_source2 (.clk(bif.clk_rx[2]), .data(phy_rx_data[2]), .k(phy_rx_k[2]));
  fhg_phy_source #(.LANE(3)) u_phy_source3 (.clk(bif.clk_rx[3]), .data(phy_rx_data[3]), .k(phy_rx_k[3]));

  fhg_phy_monitor #(.LANE(0)) u_phy_monitor0 (.clk(bif.clk_tx[0]), .data(phy_tx_data[0]), .k(phy_tx_k[0]),
    .test_mode(bif.test_mode));
  fhg_phy_monitor #(.LANE(1)) u_phy_monitor1 (.clk(bif.clk_tx[1]), .data(phy_tx_data[1]), .k(phy_tx_k[1]),
    .test_mode(bif.test_mode));
  fhg_phy_monitor #(.LANE(2)) u_phy_monitor2 (.clk(bif.clk_tx[2]), .data(phy_tx_data[2]), .k(phy_tx_k[2]),
    .test_mode(bif.test_mode));
  fhg_phy_monitor #(.LANE(3)) u_phy_monitor3 (.clk(bif.clk_tx[3]), .data(phy_tx_data[3]), .k(phy_tx_k[3]),
    .test_mode(bif.test_mode));

  // clk_core and clk_cfg from one generator, rising edges together, stopped on request
  initial begin
    real period_ns;
    realtime next_edge;
    period_ns = 8.138;
    void'($value$plusargs("period_ns=%f", period_ns));
    bif.clk_core = 1'b0;
    bif.clk_cfg = 1'b0;
    next_edge = 2.0;
    forever begin
      #(next_edge - $realtime);

      // stop both clocks low, before a rising edge of clk_cfg, so that they restart aligned
      if (!Bench::core_clock_running && bif.clk_cfg == 1'b0) begin
        while (!Bench::core_clock_running) #(1.0);
        next_edge = $realtime + period_ns / 2.0;
        #(next_edge - $realtime);
      end
      bif.clk_core = 1'b1;
      bif.clk_cfg = ~bif.clk_cfg;
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      bif.clk_core = 1'b0;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

  always @(negedge bif.clk_core) Bench::core_cycle = Bench::core_cycle + 1;

  // Toggle clk_scan at its 32.552 ns period in every run. test_mode stays 0 until a test
  // switches the clock muxes over, so the functional results must not depend on it.
  initial begin
    bif.clk_scan = 1'b0;
    #(5.1);
    forever #(32.552 / 2.0) bif.clk_scan = ~bif.clk_scan;
  end

  always @(posedge bif.clk_scan) Bench::scan_cycle = Bench::scan_cycle + 1;

  // quiet inputs
  initial begin
    bif.test_mode = 1'b0;
    bif.scan_en = 1'b0;
    scan_in = '0;
    bif.rst_n = 1'b0;
    bif.tu_frame_pulse = 1'b0;
    bif.tu_tod = '0;
    bif.phy_los = 4'b0000;
    bif.s_axil_awaddr = '0;
    bif.s_axil_awvalid = 1'b0;
    bif.s_axil_wdata = '0;
    bif.s_axil_wstrb = '0;
    bif.s_axil_wvalid = 1'b0;
    bif.s_axil_bready = 1'b0;
    bif.s_axil_araddr = '0;
    bif.s_axil_arvalid = 1'b0;
    bif.s_axil_rready = 1'b0;
  end

  // run the test named by +test
  initial begin
    FhgTest test;
    test = new(bif);
    test.run();
  end
endmodule
