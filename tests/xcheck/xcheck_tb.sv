// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.138ns;
  localparam realtime SCAN_PERIOD = 32.552ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime CHECK_LENGTH = 5us;
  localparam int HANDSHAKE_CYCLES = 64;
  localparam int REPORTED = 10;

  // Clocks and reset
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic [3:0] clk_rx = '0;
  logic [3:0] clk_tx = '0;
  logic rst_n = 1'b0;

  // Keep clk_cfg at half of clk_core with rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // Run the PHY clocks near clk_core, each with its own phase and a small offset
  for (genvar lane = 0; lane < 4; lane++) begin : g_phy_clocks
    initial begin
      #(1.3ns * (lane + 1));
      forever #(CORE_PERIOD / 2 + 0.003ns * (lane + 1)) clk_rx[lane] = ~clk_rx[lane];
    end
    initial begin
      #(0.9ns * (lane + 1) + 0.4ns);
      forever #(CORE_PERIOD / 2 - 0.002ns * (lane + 1)) clk_tx[lane] = ~clk_tx[lane];
    end
  end

  // Register port
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Fabric and PHY ports
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [91:0]  scan_out;
  logic [15:0]  phy_tx_data [4];
  logic [3:0]   phy_tx_k;

  fhg_top dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx0        (clk_rx[0]),
    .clk_rx1        (clk_rx[1]),
    .clk_rx2        (clk_rx[2]),
    .clk_rx3        (clk_rx[3]),
    .clk_tx0        (clk_tx[0]),
    .clk_tx1        (clk_tx[1]),
    .clk_tx2        (clk_tx[2]),
    .clk_tx3        (clk_tx[3]),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (92'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .tu_frame_pulse (1'b0),
    .tu_tod         (64'd0),
    .phy0_rx_data   (16'd0),
    .phy0_rx_k      (1'b0),
    .phy0_tx_data   (phy_tx_data[0]),
    .phy0_tx_k      (phy_tx_k[0]),
    .phy0_los       (1'b0),
    .phy1_rx_data   (16'd0),
    .phy1_rx_k      (1'b0),
    .phy1_tx_data   (phy_tx_data[1]),
    .phy1_tx_k      (phy_tx_k[1]),
    .phy1_los       (1'b0),
    .phy2_rx_data   (16'd0),
    .phy2_rx_k      (1'b0),
    .phy2_tx_data   (phy_tx_data[2]),
    .phy2_tx_k      (phy_tx_k[2]),
    .phy2_los       (1'b0),
    .phy3_rx_data   (16'd0),
    .phy3_rx_k      (1'b0),
    .phy3_tx_data   (phy_tx_data[3]),
    .phy3_tx_k      (phy_tx_k[3]),
    .phy3_los       (1'b0)
  );

  // Checks
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  function automatic void check(string name, logic [127:0] value, logic qualifier = 1'b1);
    if (qualifier === 1'b1 && $isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORTED) begin
        $display("xcheck: %0t: %s is %0h", $realtime, name, value);
      end
    end
  endfunction

  // Sample the clk_core and clk_cfg ports between rising edges of clk_core
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;

      // Fabric handshakes and framing, read by the fabric in every cycle
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      check("m_axis_tkeep", m_axis_tkeep);

      // Register port handshakes and responses, read by the host in every cycle
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_bresp", s_axil_bresp);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("s_axil_rresp", s_axil_rresp);

      // Scan outputs, driven in every mode
      check("scan_out", scan_out);

      // Data buses, read only with their valid
      check("m_axis_tdata", m_axis_tdata, m_axis_tvalid);
      check("s_axil_rdata", s_axil_rdata, s_axil_rvalid);
    end
  end

  // Sample each PHY transmit port between rising edges of its own clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_phy_checks
    always @(negedge clk_tx[lane]) begin
      if (checking) begin
        // K flag, decoded by the PHY in every word
        check($sformatf("phy%0d_tx_k", lane), phy_tx_k[lane]);

        // Transmit word, sent by the PHY in every cycle: the lane transmits without a valid
        check($sformatf("phy%0d_tx_data", lane), phy_tx_data[lane]);
      end
    end
  end

  // Register access on clk_cfg
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    #1ns;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge clk_cfg);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      #1ns;
      if (++cycles > HANDSHAKE_CYCLES) $fatal(1, "xcheck fhg_top: FAIL (no write handshake at 0x%h)", address);
    end
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge clk_cfg);
      #1ns;
      if (++cycles > HANDSHAKE_CYCLES) $fatal(1, "xcheck fhg_top: FAIL (no write response at 0x%h)", address);
    end
    @(posedge clk_cfg);
    #1ns;
    s_axil_bready = 1'b0;
    $display("xcheck: %0t: wrote 0x%h to 0x%h, response %b", $realtime, data, address, s_axil_bresp);
  endtask

  task automatic axil_read(input logic [15:0] address);
    int cycles;
    @(posedge clk_cfg);
    #1ns;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    while (s_axil_arvalid) begin
      @(posedge clk_cfg);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      #1ns;
      if (++cycles > HANDSHAKE_CYCLES) $fatal(1, "xcheck fhg_top: FAIL (no read handshake at 0x%h)", address);
    end
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge clk_cfg);
      #1ns;
      if (++cycles > HANDSHAKE_CYCLES) $fatal(1, "xcheck fhg_top: FAIL (no read data at 0x%h)", address);
    end
    $display("xcheck: %0t: read 0x%h from 0x%h, response %b", $realtime, s_axil_rdata, address, s_axil_rresp);
    @(posedge clk_cfg);
    #1ns;
    s_axil_rready = 1'b0;
  endtask

  initial begin
    realtime start;
    $timeformat(-9, 1, " ns", 10);
    $display("xcheck: fhg_top RTL from X, reset for %0t", RESET_LENGTH);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    checking = 1'b1;
    start = $realtime;
    $display("xcheck: %0t: reset released, checking every cycle", $realtime);

    // Map a container of lane 0 and enable every lane
    repeat (8) @(posedge clk_cfg);
    axil_write(16'h1100, 32'h001e_0000);
    axil_write(16'h0004, 32'h0000_000f);
    axil_read(16'h0000);
    axil_read(16'h0008);

    while ($realtime - start < CHECK_LENGTH) begin
      #1us;
      $display("xcheck: %0t: %0d cycles checked, %0d unknown", $realtime, samples, unknowns);
    end
    axil_read(16'h0008);

    if (unknowns == 0 && samples > 0) begin
      $display("xcheck fhg_top: PASS (%0d clk_core cycles from reset release)", samples);
    end else begin
      $display("xcheck fhg_top: FAIL (%0d unknown samples in %0d cycles)", unknowns, samples);
      $error("unknown control output");
    end
    $finish;
  end

endmodule
