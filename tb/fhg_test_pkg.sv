// Chinook-FHG test sequences

`timescale 1ns/1ps

package fhg_test_pkg;
  import fhg_model_pkg::*;
  import fhg_bench_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h46484731;
  localparam int HYPERFRAME_CYCLES = 8192;
  localparam logic [47:0] SRC_MAC = 48'h02_46_48_47_00_01;
  localparam logic [7:0] SUBTYPE = 8'h10;

  // Single downlink packets start in this cycle of a basic frame, so that the lane's check (3 cycles
  // before to 24 after the first beat in the bench's model) falls within one frame.
  localparam int MID_FRAME_PHASE = 5;

  // top register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0008;
  localparam logic [15:0] REG_SRC_MAC_LO = 16'h000C;
  localparam logic [15:0] REG_SRC_MAC_HI = 16'h0010;
  localparam logic [15:0] REG_ROE = 16'h0014;
  localparam logic [15:0] REG_VLAN_TCI = 16'h0018;
  localparam logic [15:0] REG_PULSE_OFFSET = 16'h001C;
  localparam logic [15:0] REG_UL_PACKETS = 16'h0020;
  localparam logic [15:0] REG_DL_PACKETS = 16'h0024;
  localparam logic [15:0] REG_DL_DISCARDS = 16'h0028;
  localparam logic [15:0] REG_UL_DISCARDS = 16'h002C;
  localparam logic [15:0] REG_FLOWCTX_ADDR = 16'h0030;
  localparam logic [15:0] REG_FLOWCTX_LO = 16'h0034;
  localparam logic [15:0] REG_FLOWCTX_HI = 16'h0038;
  localparam logic [15:0] REG_FLOWCTX_CMD = 16'h003C;
  localparam logic [15:0] REG_LOCAL_TIME = 16'h0040;
  localparam logic [15:0] REG_TOD_LO = 16'h0044;
  localparam logic [15:0] REG_TOD_HI = 16'h0048;

  // lane register offsets
  localparam int LREG_WINDOW = 'h000;
  localparam int LREG_DROPS_LATE = 'h004;
  localparam int LREG_DROPS_EARLY = 'h008;
  localparam int LREG_LENGTH_ERRORS = 'h00C;
  localparam int LREG_UL_OVERRUNS = 'h010;
  localparam int LREG_TRIMS = 'h014;
  localparam int LREG_MAP = 'h100;
  localparam int LREG_OFFSET = 'h200;
  localparam int LREG_DEPTH = 'h300;
  localparam int LREG_DROPS = 'h400;

  // fabric source on s_axis
  class FhgFabricSource extends Bench;
    virtual fhg_bench_if vif;
    FhgDlPacket queue[$];
    FhgDlPacket current;
    int beat;
    int hold;
    bit flush;
    int gap_percent;
    FhgRandom random;

    function new(virtual fhg_bench_if bench_if);
      vif = bench_if;
      current = null;
      beat = 0;
      hold = 0;
      flush = 0;
      gap_percent = 0;
      random = new(77);
    endfunction

    function void present(input FhgDlPacket packet, input int number);
      logic [127:0] value;
      logic [15:0] keep;
      int first;
      first = 16 * number;
      value = '0;
      keep = '0;
      for (int i = 0; i < 16; i++) begin
        if (first + i < packet.bytes.size()) begin
          value[8*i +: 8] = packet.bytes[first + i];
          keep[i] = 1'b1;
        end
      end
      vif.s_axis_tdata <= value;
      vif.s_axis_tkeep <= keep;
      vif.s_axis_tlast <= (first + 16 >= packet.bytes.size());
      vif.s_axis_tvalid <= 1'b1;
    endfunction

    // put a packet on the bus at once, outside the clock edge, when the source is idle
    function bit start_now(input FhgDlPacket packet);
      if (current != null || queue.size() > 0) return 0;
      current = packet;
      beat = 0;
      hold = 0;
      present(current, 0);
      return 1;
    endfunction

    function int pending();
      return queue.size() + ((current != null) ? 1 : 0);
    endfunction

    function bit idle();
      return pending() == 0 && vif.s_axis_tvalid !== 1'b1;
    endfunction

    task run();
      bit taken;
      vif.s_axis_tdata <= '0;
      vif.s_axis_tkeep <= '0;
      vif.s_axis_tlast <= 1'b0;
      vif.s_axis_tvalid <= 1'b0;
      forever begin
        @(posedge vif.clk_core);
        taken = (vif.s_axis_tvalid === 1'b1) && (vif.s_axis_tready === 1'b1);
        // Move on shortly after the edge, so that a packet queued at the edge is taken up at that
        // edge whichever process the simulator wakes first
        #(0.1);
        if (flush) begin
          queue.delete();
          current = null;
          beat = 0;
          hold = 0;
          flush = 0;
          vif.s_axis_tvalid <= 1'b0;
        end else begin
          if (taken) begin
            s_axis_beats++;
            if (beat == 0) dl_first_beat(current, core_cycle);
            if (vif.s_axis_tlast === 1'b1) begin
              dl_last_beat(current, core_cycle);
              current.done = 1;
              if (current.queued_cycle >= 0 && core_cycle - current.queued_cycle > dl_queue_wait_max) begin
                dl_queue_wait_max = core_cycle - current.queued_cycle;
              end
              current = null;
              beat = 0;
            end else begin
              beat++;
              hold = current.gap_before(beat);
            end
          end
          if (taken || vif.s_axis_tvalid !== 1'b1) begin
            if (current == null && queue.size() > 0) begin
              current = queue.pop_front();
              beat = 0;
              hold = current.gap_before(0);
            end
            if (current != null && hold > 0) begin
              hold--;
              vif.s_axis_tvalid <= 1'b0;
            end else if (current != null && !(gap_percent > 0 && random.next(100) < gap_percent)) begin
              present(current, beat);
            end else begin
              vif.s_axis_tvalid <= 1'b0;
            end
          end
        end
      end
    endtask
  endclass

  // fabric sink on m_axis
  class FhgFabricSink extends Bench;
    virtual fhg_bench_if vif;
    logic [7:0] bytes[$];
    longint first_cycle;
    bit checking;
    bit flush;
    int stall_percent;
    int stall_left;
    FhgRandom random;
    bit held;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic held_last;
    int packets;
    int current_lane;
    int current_beats;

    function new(virtual fhg_bench_if bench_if);
      vif = bench_if;
      first_cycle = 0;
      checking = 0;
      flush = 0;
      stall_percent = 0;
      stall_left = 0;
      random = new(91);
      held = 0;
      held_data = '0;
      held_keep = '0;
      held_last = 1'b0;
      packets = 0;
      current_lane = -1;
      current_beats = 0;
    endfunction

    function bit keep_ok(input logic [15:0] keep, input bit last);
      if (!last) return keep === 16'hFFFF;
      for (int i = 1; i < 16; i++) begin
        if (keep[i] === 1'b1 && keep[i - 1] !== 1'b1) return 0;
      end
      return (keep[0] === 1'b1) && (^keep !== 1'bx);
    endfunction

    task run();
      bit taken;
      vif.m_axis_tready <= 1'b1;
      forever begin
        @(posedge vif.clk_core);
        taken = (vif.m_axis_tvalid === 1'b1) && (vif.m_axis_tready === 1'b1);
        if (flush) begin
          bytes.delete();
          current_lane = -1;
          current_beats = 0;
          held = 0;
          flush = 0;
        end else if (checking) begin
          if (vif.m_axis_tvalid !== 1'b0 && vif.m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
          if (held && vif.m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the beat was taken");
          if (held && vif.m_axis_tvalid === 1'b1 &&
              (vif.m_axis_tdata !== held_data || vif.m_axis_tkeep !== held_keep || vif.m_axis_tlast !== held_last)) begin
            fail("m_axis beat changed while it waited for tready");
          end
          if (taken) begin
            m_axis_beats++;
            if (bytes.size() == 0) first_cycle = core_cycle;
            if (!keep_ok(vif.m_axis_tkeep, vif.m_axis_tlast === 1'b1)) begin
              fail($sformatf("m_axis tkeep %h with tlast %b", vif.m_axis_tkeep, vif.m_axis_tlast));
            end
            for (int i = 0; i < 16; i++) begin
              if (vif.m_axis_tkeep[i] === 1'b1) bytes.push_back(vif.m_axis_tdata[8*i +: 8]);
            end
            current_beats = bytes.size() / 16;
            if (bytes.size() >= 20) current_lane = int'((bytes[12] == 8'h81) ? bytes[19] : bytes[15]) / FLOWS_PER_LANE;
            if (bytes.size() > 200) begin
              fail("m_axis packet longer than 200 bytes (tlast missing)");
              bytes.delete();
            end
            if (vif.m_axis_tlast === 1'b1) begin
              current_lane = -1;
              current_beats = 0;
              packets++;
              ul_check_packet(bytes, first_cycle, core_cycle);
              bytes.delete();
            end
          end
          held = (vif.m_axis_tvalid === 1'b1) && !taken;
          held_data = vif.m_axis_tdata;
          held_keep = vif.m_axis_tkeep;
          held_last = vif.m_axis_tlast;
        end

        // back-pressure in bursts
        if (stall_left > 0) begin
          stall_left--;
          vif.m_axis_tready <= 1'b0;
        end else if (stall_percent > 0 && random.next(100) < stall_percent) begin
          stall_left = random.next(12);
          vif.m_axis_tready <= 1'b0;
        end else begin
          vif.m_axis_tready <= 1'b1;
        end
      end
    endtask
  endclass

  class FhgTest extends Bench;
    virtual fhg_bench_if vif;
    FhgFabricSource source;
    FhgFabricSink sink;
    string test_name = "workload";
    int test_lane = 0;
    real period_ns = 8.138;
    realtime watchdog_ns = 400000.0;
    FhgRandom random;

    function new(virtual fhg_bench_if bench_if);
      vif = bench_if;
      source = new(bench_if);
      sink = new(bench_if);
      random = new(1);
    endfunction

    // AXI4-Lite master

    bit axi_abort = 0;
    bit write_busy = 0;
    bit read_busy = 0;
    bit axi_on_scan = 0;

    // the register file runs on clk_scan in test mode
    task bus_edge();
      if (axi_on_scan) @(posedge vif.clk_scan);
      else @(posedge vif.clk_cfg);
    endtask

    task axi_drop();
      vif.s_axil_awvalid <= 1'b0;
      vif.s_axil_wvalid <= 1'b0;
      vif.s_axil_bready <= 1'b0;
      vif.s_axil_arvalid <= 1'b0;
      vif.s_axil_rready <= 1'b0;
    endtask

    task axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                    input bit at_once = 0);
      bit aw_done;
      bit w_done;
      int waited;
      if (axi_abort) return;
      while (write_busy) bus_edge();
      write_busy = 1;
      if (!at_once) bus_edge();
      vif.s_axil_awaddr <= addr;
      vif.s_axil_awvalid <= 1'b1;
      vif.s_axil_wdata <= data;
      vif.s_axil_wstrb <= strb;
      vif.s_axil_wvalid <= 1'b1;
      vif.s_axil_bready <= 1'b1;
      aw_done = 0;
      w_done = 0;
      waited = 0;
      while (!(aw_done && w_done) && !axi_abort && waited <= 400) begin
        bus_edge();
        if (!aw_done && vif.s_axil_awready === 1'b1) begin
          aw_done = 1;
          vif.s_axil_awvalid <= 1'b0;
        end
        if (!w_done && vif.s_axil_wready === 1'b1) begin
          w_done = 1;
          vif.s_axil_wvalid <= 1'b0;
        end
        waited++;
      end
      if (!axi_abort && !(aw_done && w_done)) fail($sformatf("AXI write to %04h not accepted", addr));
      waited = 0;
      while (aw_done && w_done && !axi_abort) begin
        bus_edge();
        if (vif.s_axil_bvalid === 1'b1) begin
          if (vif.s_axil_bresp !== 2'b00) fail($sformatf("AXI write to %04h answered %b", addr, vif.s_axil_bresp));
          vif.s_axil_bready <= 1'b0;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("AXI write to %04h got no response", addr));
          break;
        end
      end
      if (axi_abort || waited > 400) begin
        vif.s_axil_awvalid <= 1'b0;
        vif.s_axil_wvalid <= 1'b0;
        vif.s_axil_bready <= 1'b0;
      end
      write_busy = 0;
    endtask

    task axil_read(input logic [15:0] addr, output logic [31:0] data, input bit at_once = 0);
      int waited;
      bit accepted;
      data = '0;
      if (axi_abort) return;
      while (read_busy) bus_edge();
      read_busy = 1;
      if (!at_once) bus_edge();
      vif.s_axil_araddr <= addr;
      vif.s_axil_arvalid <= 1'b1;
      vif.s_axil_rready <= 1'b1;
      waited = 0;
      accepted = 0;
      while (!accepted && !axi_abort && waited <= 400) begin
        bus_edge();
        if (vif.s_axil_arready === 1'b1) begin
          accepted = 1;
          vif.s_axil_arvalid <= 1'b0;
        end
        waited++;
      end
      if (!axi_abort && !accepted) fail($sformatf("AXI read of %04h not accepted", addr));
      waited = 0;
      while (accepted && !axi_abort) begin
        bus_edge();
        if (vif.s_axil_rvalid === 1'b1) begin
          data = vif.s_axil_rdata;
          if (vif.s_axil_rresp !== 2'b00) fail($sformatf("AXI read of %04h answered %b", addr, vif.s_axil_rresp));
          if (^vif.s_axil_rdata === 1'bx) fail($sformatf("AXI read of %04h returned unknown bits %h", addr, vif.s_axil_rdata));
          vif.s_axil_rready <= 1'b0;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("AXI read of %04h got no data", addr));
          break;
        end
      end
      if (axi_abort || waited > 400) begin
        vif.s_axil_arvalid <= 1'b0;
        vif.s_axil_rready <= 1'b0;
      end
      read_busy = 0;
    endtask

    function logic [15:0] lane_addr(input int lane, input int offset);
      return 16'(32'h1000 * (lane + 1) + offset);
    endfunction

    task reg_expect(input logic [15:0] addr, input logic [31:0] want, input string what,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] got;
      axil_read(addr, got);
      if ((got & mask) !== (want & mask)) fail($sformatf("%s (%04h) reads %h, expected %h", what, addr, got & mask, want & mask));
    endtask

    task count_expect(input logic [15:0] addr, input FhgCount expected, input string what);
      logic [31:0] got;
      axil_read(addr, got);
      if (!expected.holds(longint'(got))) begin
        fail($sformatf("%s (%04h) reads %0d, expected %0d..%0d", what, addr, got, expected.lo, expected.hi));
      end
    endtask

    // flow context access through the register file
    task flowctx_wait();
      logic [31:0] status;
      for (int i = 0; i < 200; i++) begin
        axil_read(REG_FLOWCTX_CMD, status);
        if (status[0] === 1'b0 || axi_abort) return;
      end
      fail("FLOWCTX_CMD stays busy");
    endtask

    task flowctx_write(input int entry, input logic [63:0] value);
      axil_write(REG_FLOWCTX_ADDR, 32'(entry));
      axil_write(REG_FLOWCTX_LO, value[31:0]);
      axil_write(REG_FLOWCTX_HI, value[63:32]);
      axil_write(REG_FLOWCTX_CMD, 32'd2);
      flowctx_wait();
    endtask

    task flowctx_read(input int entry, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      axil_write(REG_FLOWCTX_ADDR, 32'(entry));
      axil_write(REG_FLOWCTX_CMD, 32'd1);
      flowctx_wait();
      axil_read(REG_FLOWCTX_LO, low);
      axil_read(REG_FLOWCTX_HI, high);
      value = {high, low};
    endtask

    function logic [47:0] flow_mac(input int flow);
      return 48'h02_C4_00_00_00_11 | (48'(flow) << 8);
    endfunction

    function logic [63:0] flow_entry(input int lane, input int axc, input bit ul_enable, input bit dl_valid,
                                               input logic [47:0] mac, input logic [7:0] count);
      return {4'(axc), 2'(lane), dl_valid, ul_enable, count, mac};
    endfunction

    // clocks, resets and the time base

    task core_cycles(input int count);
      repeat (count) @(posedge vif.clk_core);
    endtask

    task wait_us(input real us);
      #(us * 1000.0);
    endtask

    function bit traffic_quiet();
      return source.pending() == 0;
    endfunction

    // reset of the bench's own view when rst_n falls
    function void bench_chip_reset();
      axi_abort = 1;
      source.flush = 1;
      sink.flush = 1;
      sink.checking = 0;
      sink.stall_left = 0;
      dl_run = 0;
      model.reset_registers();
      model.clear_jitter_buffers();
      lt_known = 0;
      ul_count_base = ul_seen_total;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_enabled[lane] = 0;
        lane_enable_unsure[lane] = 0;
        tx_mode[lane] = TX_OFF;
        trims_lo[lane] = 0;
        trims_hi[lane] = 0;
        ul_disturb(lane);
        for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = 0;
      end
      for (int e = 0; e < 256; e++) ul_flow_enabled[e] = 0;
    endfunction

    // check that no port takes a transfer while the chip is in reset
    task check_ports_closed(input string when);
      if (vif.s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b %s", vif.s_axis_tready, when));
      if (vif.s_axil_awready !== 1'b0) fail($sformatf("s_axil_awready is %b %s", vif.s_axil_awready, when));
      if (vif.s_axil_wready !== 1'b0) fail($sformatf("s_axil_wready is %b %s", vif.s_axil_wready, when));
      if (vif.s_axil_arready !== 1'b0) fail($sformatf("s_axil_arready is %b %s", vif.s_axil_arready, when));
    endtask

    task chip_reset(input real length_ns);
      vif.rst_n = 1'b0;
      bench_chip_reset();
      #(length_ns / 2.0);
      check_ports_closed("while rst_n is low");
      #(length_ns / 2.0);
      vif.rst_n = 1'b1;
      axi_drop();
      axi_abort = 0;
    endtask

    // Reset with clk_core and clk_cfg stopped: every reset must assert at once, and after rst_n
    // rises every lane is disabled, so the PHY outputs stay 0 however long the clocks stay off.
    task chip_reset_clocks_stopped(input real length_ns, input real stopped_after_ns);
      core_clock_running = 0;
      #(2.0 * period_ns + 1.0);
      vif.rst_n = 1'b0;
      bench_chip_reset();
      #(1.0);
      for (int lane = 0; lane < NUM_LANES; lane++) tx_quiet[lane] = 1;
      #(length_ns - 1.0);
      vif.rst_n = 1'b1;
      #(stopped_after_ns);
      core_clock_running = 1;
      @(posedge vif.clk_core);
      axi_drop();
      axi_abort = 0;
      core_cycles(16);
      for (int lane = 0; lane < NUM_LANES; lane++) tx_quiet[lane] = 0;
    endtask

    // frame pulse, sampled at the next rising edge of clk_core
    task frame_pulse(input logic [63:0] tod, input int pulse_offset);
      int value;
      value = int'(tod[2:0]) * CYCLES_PER_RADIO_FRAME + pulse_offset;
      @(posedge vif.clk_core);
      vif.tu_tod <= tod;
      vif.tu_frame_pulse <= 1'b1;
      lt_reload(core_cycle + 1, value);
      @(posedge vif.clk_core);
      vif.tu_frame_pulse <= 1'b0;
    endtask

    // set local time to an absolute value within the eight radio frames
    task set_local_time(input int lt_value, input logic [63:0] tod_high);
      int frame_number;
      int pulse_offset;
      frame_number = lt_value / CYCLES_PER_RADIO_FRAME;
      pulse_offset = lt_value % CYCLES_PER_RADIO_FRAME;
      axil_write(REG_PULSE_OFFSET, 32'(pulse_offset));
      frame_pulse({tod_high[63:3], 3'(frame_number)}, pulse_offset);
      progress($sformatf("frame pulse: local time %0d", lt_value));
    endtask

    // compare LOCAL_TIME with the bench's time model
    task check_local_time();
      logic [31:0] got;
      longint cycle_first;
      longint cycle_last;
      longint delta;
      cycle_first = core_cycle;
      axil_read(REG_LOCAL_TIME, got);
      cycle_last = core_cycle;
      delta = lmod(longint'(got) - lt24(cycle_first) + LT_SLACK, LT_MODULUS);
      if (delta > (cycle_last - cycle_first) + 2 * LT_SLACK) begin
        fail($sformatf("LOCAL_TIME reads %0d, bench expects %0d..%0d", got, lt24(cycle_first), lt24(cycle_last)));
      end
    endtask

    function longint next_tick_cycle();
      longint now;
      longint lt_now;
      now = core_cycle;
      lt_now = lt_abs(now);
      return now + (HYPERFRAME_CYCLES - lmod(lt_now, HYPERFRAME_CYCLES));
    endfunction

    task wait_cycle(input longint cycle);
      while (core_cycle < cycle) @(posedge vif.clk_core);
    endtask

    // configuration

    // mixed map: widths from 16 to 60, two containers off, fields out of index order, two of them
    // adjacent, the last one ending at IQ bit 479
    function void mixed_map(output int widths[NUM_AXC], output int starts[NUM_AXC]);
      widths = '{16, 60, 52, 46, 0, 58, 18, 0};
      starts = '{108, 240, 428, 62, 0, 150, 2, 0};
    endfunction

    task configure_top(input bit vlan);
      model.src_mac = SRC_MAC;
      model.subtype = SUBTYPE;
      model.vlan_en = vlan;
      model.vlan_tci = 16'hA00B;
      axil_write(REG_SRC_MAC_LO, SRC_MAC[31:0]);
      axil_write(REG_SRC_MAC_HI, 32'(SRC_MAC[47:32]));
      axil_write(REG_VLAN_TCI, 32'h0000_A00B);
      axil_write(REG_ROE, {15'd0, vlan, 8'd0, SUBTYPE});
    endtask

    // Spread map: every container on, fields out of index order at several bit positions within
    // the 16-bit words, the last one ending at IQ bit 479. No two neighbouring containers fill the
    // last beat of their packets alike (2W mod 16 bytes), and every ring base is in an even
    // jitter-buffer word (u_jbuf0).
    function void spread_map(output int widths[NUM_AXC], output int starts[NUM_AXC]);
      widths = '{50, 16, 50, 46, 50, 60, 54, 58};
      starts = '{128, 58, 306, 80, 246, 420, 2, 182};
    endfunction

    // map 0: eight containers of 60 bits, 1: mixed map, 2: spread map, 3: short map
    task configure_lane(input int lane, input int map);
      int widths[NUM_AXC];
      int starts[NUM_AXC];
      if (map == 1) begin
        mixed_map(widths, starts);
      end else if (map == 2) begin
        spread_map(widths, starts);
      end else if (map == 3) begin
        short_map(widths, starts);
      end else begin
        for (int c = 0; c < NUM_AXC; c++) begin
          widths[c] = 60;
          starts[c] = 60 * c;
        end
      end
      for (int c = 0; c < NUM_AXC; c++) begin
        model.width[lane][c] = widths[c];
        model.start[lane][c] = starts[c];
        axil_write(lane_addr(lane, LREG_MAP + 4 * c), {10'd0, 6'(widths[c]), 7'd0, 9'(starts[c])});
      end
    endtask

    task configure_flows(input int lane);
      for (int c = 0; c < NUM_AXC; c++) begin
        int flow;
        flow = lane * FLOWS_PER_LANE + c;
        if (model.width[lane][c] > 0) begin
          model.dst_mac[flow] = flow_mac(flow);
          ul_flow_enabled[flow] = 1;
          flowctx_write(flow, flow_entry(lane, c, 1, 1, flow_mac(flow), 8'd0));
        end
      end
    endtask

    // change LANE_ENABLE and follow it in the bench
    task set_lanes(input logic [3:0] mask);
      logic [3:0] changed;
      changed = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_enabled[lane] != mask[lane]) begin
          changed[lane] = 1'b1;
          lane_enable_unsure[lane] = 1;
          if (!mask[lane]) begin
            tx_mode[lane] = TX_OFF;
            ul_disturb(lane);
            for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = 0;
          end
        end
      end
      axil_write(REG_LANE_ENABLE, 32'(mask));
      core_cycles(24);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (changed[lane]) begin
          lane_enabled[lane] = mask[lane];
          lane_enable_unsure[lane] = 0;
          if (!mask[lane]) begin
            model.clear_lane_buffer(lane);
            lane_disabled_cycle[lane] = core_cycle;
          end
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (changed[lane] && mask[lane]) begin
          ul_disturb(lane);
          for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = (model.width[lane][c] > 0) && ul_flow_enabled[lane * FLOWS_PER_LANE + c];
          tx_settle(lane);
        end
      end
      progress($sformatf("LANE_ENABLE = %b", mask));
    endtask

    // PHY relock: a new hyperframe starts at the next basic frame, lanes staggered
    task phy_relock(input logic [3:0] lanes, input real stagger_us);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) begin
          phy_restart[lane] = 1;
          if (stagger_us > 0.0) wait_us(stagger_us);
        end
      end
    endtask

    // map of a lane in place of the one that bring_up chooses
    int lane_map[NUM_LANES] = '{default: -1};

    // reset, registers, flows, lanes and local time
    // With mixed set, lane 0 takes the spread map and lane 2 the mixed map.
    task bring_up(input logic [3:0] lanes, input bit mixed, input int lt_start, input bit reset_first = 1);
      logic [31:0] value;
      if (reset_first) begin
        chip_reset(200.0);
        core_cycles(8);
      end
      sink.checking = 1;
      reg_expect(REG_ID, ID_VALUE, "ID");
      configure_top(0);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        configure_lane(lane, (lane_map[lane] >= 0) ? lane_map[lane] : !mixed ? 0 : (lane == 2) ? 1 : (lane == 0) ? 2 : 0);
        configure_flows(lane);
      end
      flowctx_write(255, 64'd0);
      progress("registers and flow context written");
      set_lanes(lanes);
      fork
        phy_relock(lanes, 1.3);
      join_none
      set_local_time(lt_start, 64'h0000_0001_0000_0000);
      check_local_time();
    endtask

    // print the design's counters (with +verbose)
    task dump_counters();
      logic [31:0] value;
      axil_read(REG_LANE_STATUS, value);
      progress($sformatf("LANE_STATUS %h", value));
      axil_read(REG_DL_PACKETS, value);
      progress($sformatf("DL_PACKETS %0d (bench %0d..%0d)", value, model.dl_packets.lo, model.dl_packets.hi));
      axil_read(REG_DL_DISCARDS, value);
      progress($sformatf("DL_DISCARDS %0d (bench %0d..%0d)", value, model.dl_discards.lo, model.dl_discards.hi));
      axil_read(REG_UL_PACKETS, value);
      progress($sformatf("UL_PACKETS %0d (bench %0d)", value, ul_seen_total - ul_count_base));
      axil_read(REG_UL_DISCARDS, value);
      progress($sformatf("UL_DISCARDS %0d", value));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        logic [31:0] late;
        logic [31:0] early;
        logic [31:0] length;
        logic [31:0] overruns;
        axil_read(lane_addr(lane, LREG_DROPS_LATE), late);
        axil_read(lane_addr(lane, LREG_DROPS_EARLY), early);
        axil_read(lane_addr(lane, LREG_LENGTH_ERRORS), length);
        axil_read(lane_addr(lane, LREG_UL_OVERRUNS), overruns);
        progress($sformatf("lane %0d: DROPS_LATE %0d DROPS_EARLY %0d DL_LENGTH_ERRORS %0d UL_OVERRUNS %0d", lane, late, early, length, overruns));
      end
    endtask

    // wait for the first hyperframe tick and an aligned, correct playout on each lane
    task wait_playout_aligned(input logic [3:0] lanes, input real timeout_us);
      realtime limit;
      bit done;
      wait_cycle(next_tick_cycle() + 64);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane]) tx_settle(lane);
      end
      limit = $realtime + timeout_us * 1000.0;
      do begin
        core_cycles(32);
        done = 1;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lanes[lane] && tx_mode[lane] == TX_SETTLING) begin
            if (tx_good_run[lane] >= 8) begin
              tx_mode[lane] = TX_STRICT;
              progress($sformatf("lane %0d playout aligned", lane));
            end else begin
              done = 0;
            end
          end
        end
      end while (!done && $realtime < limit);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lanes[lane] && tx_mode[lane] != TX_STRICT) fail($sformatf("lane %0d playout never aligned", lane));
      end
      if (verbose && errors > 0) dump_counters();
    endtask

    task wait_uplink_running(input logic [3:0] lanes, input real timeout_us);
      realtime limit;
      bit done;
      limit = $realtime + timeout_us * 1000.0;
      do begin
        core_cycles(64);
        done = 1;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          for (int c = 0; c < NUM_AXC; c++) begin
            if (lanes[lane] && ul_expected[lane][c] && ul_resync[lane][c]) done = 0;
          end
        end
      end while (!done && $realtime < limit);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        string missing;
        missing = "";
        for (int c = 0; c < NUM_AXC; c++) begin
          if (lanes[lane] && ul_expected[lane][c] && ul_resync[lane][c]) missing = {missing, $sformatf(" %0d", c)};
        end
        if (missing != "") fail($sformatf("lane %0d uplink never started for axc%s", lane, missing));
      end
      progress("uplink flows running");
    endtask

    // downlink traffic

    bit dl_run = 0;
    int dl_lead = 30;
    bit dl_burst_order = 0;
    logic [NUM_AXC-1:0] dl_axc_mask[NUM_LANES] = '{default: '1};
    bit dl_vlan_every_other = 0;
    bit dl_depth_filter = 0;
    logic [NUM_LANES-1:0] dl_gap_lanes = '0;
    logic [NUM_LANES-1:0] dl_tick_quiet = '0;
    longint dl_last_frame = -1;
    int dl_backlog_limit = 160;

    function bit dl_wanted(input int lane, input int axc, input longint pt_frame);
      longint send_frame;
      if (!dl_axc_mask[lane][axc] || model.width[lane][axc] == 0) return 0;
      if (dl_depth_filter && lane == 0) begin
        send_frame = lmod(pt_frame - dl_lead, 256);
        if (send_frame >= 232 || send_frame <= 6) return 0;
        if (axc == 3 && lmod(pt_frame / 16, 2) == 1) return 0;
      end

      // no packet checked near a hyperframe tick, where the depth loop may trim
      if (dl_tick_quiet[lane]) begin
        send_frame = lmod(pt_frame - dl_lead, 256);
        if (send_frame >= 240 || send_frame <= 4) return 0;
      end

      // every other packet on axc 0..3, so that slots between packets must play zero
      if (dl_gap_lanes[lane] && axc < 4 && lmod(pt_frame / 16, 2) != axc % 2) return 0;
      return 1;
    endfunction

    function void dl_push(input int lane, input int axc, input longint pt_frame);
      FhgDlPacket packet;
      bit vlan;
      vlan = dl_vlan_every_other && (lmod(pt_frame / 16, 2) == 1);
      packet = dl_make(lane, axc, pt_frame, DL_NORMAL, vlan, int'(lmod(pt_frame * 7 + axc, 32)));
      packet.queued_cycle = core_cycle;
      source.queue.push_back(packet);
      dl_sent++;
    endfunction

    longint dl_last_group = -1;

    function void dl_enqueue_group(input longint pt_frame);
      dl_last_group = pt_frame;
      if (dl_burst_order) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          for (int c = 0; c < NUM_AXC; c++) if (dl_wanted(lane, c, pt_frame)) dl_push(lane, c, pt_frame);
        end
      end else begin
        for (int c = 0; c < NUM_AXC; c++) begin
          for (int lane = 0; lane < NUM_LANES; lane++) if (dl_wanted(lane, c, pt_frame)) dl_push(lane, c, pt_frame);
        end
      end
    endfunction

    task dl_scheduler();
      longint frame;
      forever begin
        @(posedge vif.clk_core);
        if (dl_run && lt_known) begin
          frame = frame_abs(core_cycle);
          if (frame != dl_last_frame) begin
            dl_last_frame = frame;
            if (lmod(frame + dl_lead, FRAMES_PER_PACKET) == 0) dl_enqueue_group(frame + dl_lead);
            if (source.pending() > dl_backlog_limit) begin
              fail($sformatf("downlink source backlog of %0d packets (s_axis held back)", source.pending()));
              source.flush = 1;
            end
          end
        end
      end
    endtask

    // frame of the presentation time as seen at the next cycle
    function longint frame_now();
      return frame_abs(core_cycle + 1);
    endfunction

    // liveness of the transmit streams

    task liveness();
      forever begin
        @(posedge vif.clk_core);
        if (core_cycle % 256 == 0) begin
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (tx_mode[lane] == TX_STRICT && core_cycle - tx_last_bf_cycle[lane] > 160) begin
              fail($sformatf("lane %0d transmit stream stopped", lane));
              tx_mode[lane] = TX_OFF;
            end
          end
        end
      end
    endtask

    // checks at the end of a run

    task drain_downlink();
      dl_run = 0;
      for (int i = 0; i < 4000 && !traffic_quiet(); i++) @(posedge vif.clk_core);
      core_cycles(200);
    endtask

    task check_counters(input bit per_axc);
      logic [31:0] got;
      longint seen_before;
      longint seen_after;
      drain_downlink();
      count_expect(REG_DL_PACKETS, model.dl_packets, "DL_PACKETS");
      count_expect(REG_DL_DISCARDS, model.dl_discards, "DL_DISCARDS");
      count_expect(REG_UL_DISCARDS, model.ul_discards, "UL_DISCARDS");
      seen_before = ul_seen_total - ul_count_base;
      axil_read(REG_UL_PACKETS, got);
      seen_after = ul_seen_total - ul_count_base;
      if (longint'(got) < seen_before - 1 || longint'(got) > seen_after + 4) begin
        fail($sformatf("UL_PACKETS reads %0d, bench saw %0d..%0d", got, seen_before, seen_after));
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_enabled[lane]) begin
          count_expect(lane_addr(lane, LREG_DROPS_LATE), model.lane_count[lane].drops_late, $sformatf("lane %0d DROPS_LATE", lane));
          count_expect(lane_addr(lane, LREG_DROPS_EARLY), model.lane_count[lane].drops_early, $sformatf("lane %0d DROPS_EARLY", lane));
          count_expect(lane_addr(lane, LREG_LENGTH_ERRORS), model.lane_count[lane].length_errors, $sformatf("lane %0d DL_LENGTH_ERRORS", lane));
          axil_read(lane_addr(lane, LREG_UL_OVERRUNS), got);
          if (got != 0 && !overruns_allowed[lane]) fail($sformatf("lane %0d UL_OVERRUNS reads %0d", lane, got));
          axil_read(lane_addr(lane, LREG_TRIMS), got);
          if (longint'(got) < trims_lo[lane] || longint'(got) > trims_hi[lane]) begin
            fail($sformatf("lane %0d TRIMS reads %0d, expected %0d..%0d", lane, got, trims_lo[lane], trims_hi[lane]));
          end
          if (per_axc) begin
            for (int c = 0; c < NUM_AXC; c++) begin
              count_expect(lane_addr(lane, LREG_DROPS + 4 * c), model.lane_count[lane].drops_axc[c], $sformatf("lane %0d DROPS[%0d]", lane, c));
            end
          end
        end
      end
    endtask

    task check_uplink_complete();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        string missing;
        string stopped;
        missing = "";
        stopped = "";
        for (int c = 0; c < NUM_AXC; c++) begin
          if (ul_expected[lane][c]) begin
            if (ul_resync[lane][c]) missing = {missing, $sformatf(" %0d", c)};
            else if (ul_next[lane][c] < phy_next_seq[lane] - 48) stopped = {stopped, $sformatf(" %0d", c)};
          end
        end
        if (missing != "") fail($sformatf("lane %0d uplink did not resume for axc%s", lane, missing));
        if (stopped != "") fail($sformatf("lane %0d uplink stopped for axc%s (PHY at frame %0d)", lane, stopped, phy_next_seq[lane]));
      end
    endtask

    task finish_run();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        progress($sformatf("lane %0d: %0d played frames checked, %0d uplink packets, word 0 at local time phase %0d..%0d", lane, tx_frames_checked[lane],
                           lane_packets(lane), tx_phase_min[lane], tx_phase_max[lane]));
      end
      progress($sformatf("%0d uplink packets checked, %0d downlink packets sent, %0d errors", ul_packets_checked, dl_sent, errors));
      if (dl_lead_count > 0) progress($sformatf("%0d downlink packets accepted with a lead of %0d..%0d frames at the check",
                                                dl_lead_count, dl_lead_min, dl_lead_max));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("first failing check at %0t ns: %s", first_error_time, first_error);
        $display("BENCH FAIL");
      end
      finished = 1;
      $finish;
    endtask

    // tests

    real lane_rate[8];

    task measure_uplink(input int lane);
      longint seq0;
      longint bits0;
      realtime t0;
      for (int i = 0; i < 2000 && !(phy_last_index[lane] >= 0 && phy_last_index[lane] % 16 == 7); i++) @(posedge vif.clk_core);
      seq0 = phy_next_seq[lane];
      bits0 = ul_lane_bits[lane];
      t0 = phy_last_time[lane];
      for (int i = 0; i < 4000 && phy_next_seq[lane] < seq0 + 64; i++) @(posedge vif.clk_core);
      lane_rate[lane] = real'(ul_lane_bits[lane] - bits0) / ((phy_last_time[lane] - t0) / 1000.0);
    endtask

    task measure_downlink(input int lane);
      longint frames0;
      longint bits0;
      realtime t0;
      frames0 = tx_frames_checked[lane];
      for (int i = 0; i < 2000 && tx_frames_checked[lane] == frames0; i++) @(posedge vif.clk_core);
      frames0 = tx_frames_checked[lane];
      bits0 = tx_packet_bits[lane];
      t0 = tx_last_check_time[lane];
      for (int i = 0; i < 4000 && tx_frames_checked[lane] < frames0 + 64; i++) @(posedge vif.clk_core);
      if (tx_frames_checked[lane] < frames0 + 64 || tx_last_check_time[lane] <= t0) begin
        fail($sformatf("lane %0d: fewer than 64 correct basic frames played during the measurement", lane));
        lane_rate[4 + lane] = 0.0;
      end else begin
        lane_rate[4 + lane] = real'(tx_packet_bits[lane] - bits0) / ((tx_last_check_time[lane] - t0) / 1000.0);
      end
    endtask

    task check_lane_status(input logic [3:0] link, input logic [3:0] los, input logic [3:0] running);
      reg_expect(REG_LANE_STATUS, {20'd0, running, los, link}, "LANE_STATUS", 32'h0000_0FFF);
    endtask

    // workload: four lanes at full load both ways
    task test_workload();
      real lowest;
      longint in0;
      longint out0;
      real load_in;
      real load_out;
      watchdog_ns = 200000.0;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      core_cycles(1024);
      progress("measuring 64 basic frames per lane and direction");
      in0 = s_axis_beats;
      out0 = m_axis_beats;
      fork
        measure_uplink(0);
        measure_uplink(1);
        measure_uplink(2);
        measure_uplink(3);
        measure_downlink(0);
        measure_downlink(1);
        measure_downlink(2);
        measure_downlink(3);
        begin
          core_cycles(4096);
          load_in = 100.0 * real'(s_axis_beats - in0) / 4096.0;
          load_out = 100.0 * real'(m_axis_beats - out0) / 4096.0;
        end
      join
      lowest = lane_rate[0];
      for (int i = 0; i < 8; i++) begin
        progress($sformatf("lane %0d %s: %0.1f IQ bits per us", i % 4, (i < 4) ? "uplink" : "downlink", lane_rate[i]));
        if (lane_rate[i] < lowest) lowest = lane_rate[i];
      end
      $display("FIGURE lane_iq_mbps %0.1f", lowest);
      $display("FIGURE fabric_in_load_pct %0.1f", load_in);
      $display("FIGURE fabric_out_load_pct %0.1f", load_out);
      if (lowest < 1843.0) fail($sformatf("lowest lane IQ rate %0.1f Mbit/s is below 1843", lowest));
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();
    endtask

    // restart: stop one lane's PHY clocks for 20 us at full load
    task test_restart(input int lane);
      realtime first_marker;
      realtime stop_at;
      realtime lock_time;
      realtime limit;
      realtime hyperframe_ns;
      realtime ul_resume;
      realtime tx_resume;
      int markers;
      real phase_before;
      real stop_after_us[3] = '{12.0, 25.0, 38.0};
      watchdog_ns = 330000.0;
      if (lane < 0 || lane > 3) begin
        fail($sformatf("no lane %0d", lane));
        return;
      end
      hyperframe_ns = HYPERFRAME_CYCLES * period_ns;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      first_marker = marker_time[lane];
      stop_at = (lane < 3) ? first_marker + stop_after_us[lane] * 1000.0 : first_marker + hyperframe_ns - 21000.0;
      if (stop_at < $realtime + 1000.0) stop_at = $realtime + 1000.0;
      measure_tx_phase(lane, phase_before);
      #(stop_at - $realtime);

      // loss of lock, then both PHY clocks stop
      progress($sformatf("lane %0d: phy_los high, clk_rx and clk_tx stopped for 20 us", lane));
      vif.phy_los[lane] = 1'b1;
      ul_disturb(lane);
      tx_settle(lane);
      overruns_allowed[lane] = 1;
      model.lane_count[lane].drops_late.hi += 1000000;
      model.lane_count[lane].drops_early.hi += 1000000;
      #(20.0);
      clock_running[lane] = 0;
      clock_running[4 + lane] = 0;
      wait_us(20.0);
      clock_running[lane] = 1;
      clock_running[4 + lane] = 1;
      progress($sformatf("lane %0d: clocks restarted", lane));

      // restart clk_tx on the other side of the clk_core edge, so that the jitter buffer's two
      // ports meet at both phases in this run
      shift_tx_clock(lane, (phase_before < period_ns / 2.0) ? period_ns - 0.3 : 0.3);

      // word lock, for lane 3 just after a K28.5
      if (lane < 3) begin
        wait_us(2.0);
      end else begin
        markers = marker_count[lane];
        while (marker_count[lane] == markers) @(posedge vif.clk_rx[lane]);
        repeat (2) @(posedge vif.clk_rx[lane]);
        #(1.1);
      end
      vif.phy_los[lane] = 1'b0;
      lock_time = $realtime;
      progress($sformatf("lane %0d: word lock (phy_los low)", lane));

      // wait for the first new uplink packet and an aligned playout
      limit = lock_time + 140000.0;
      while ($realtime < limit && !(ul_first_new_cycle[lane] >= 0 && tx_good_run[lane] >= 16)) core_cycles(64);
      if (ul_first_new_cycle[lane] < 0) begin
        fail($sformatf("lane %0d: no new uplink packet within 140 us of word lock", lane));
      end else begin
        ul_resume = ul_first_new_time[lane] - lock_time;
        progress($sformatf("lane %0d: first new uplink packet %0.2f us after word lock", lane, ul_resume / 1000.0));
        if (ul_resume > 133000.0) fail($sformatf("lane %0d: uplink resumed %0.2f us after word lock (limit 133)", lane, ul_resume / 1000.0));
      end
      if (tx_good_run[lane] < 16) begin
        fail($sformatf("lane %0d: playout not aligned within 140 us of word lock", lane));
      end else begin
        tx_resume = tx_good_since_time[lane] - lock_time;
        progress($sformatf("lane %0d: aligned playout %0.2f us after word lock", lane, tx_resume / 1000.0));
        if (tx_resume > 133000.0) fail($sformatf("lane %0d: playout aligned %0.2f us after word lock (limit 133)", lane, tx_resume / 1000.0));
      end
      tx_mode[lane] = TX_STRICT;
      wait_uplink_running(4'hF, 10.0);
      wait_us(3.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();
    endtask

    // resets
    task first_cycle_accesses(input string label, input int variant);
      FhgDlPacket packet;
      logic [31:0] value;
      bit started;
      packet = dl_make(0, 0, 1000, DL_NORMAL, 0, 3);
      started = source.start_now(packet);
      if (!started) fail("fabric source busy at the end of a reset");
      dl_sent++;
      if (variant % 2 == 0) begin
        axil_read(REG_ID, value, 1);
        if (value !== ID_VALUE) fail($sformatf("ID read in the first cycle after %s returned %h", label, value));
      end else begin
        axil_write(REG_PULSE_OFFSET, 32'h0001_2345, 4'hF, 1);
        reg_expect(REG_PULSE_OFFSET, 32'h0001_2345, $sformatf("PULSE_OFFSET written in the first cycle after %s", label), 32'h00FF_FFFF);
      end
      for (int i = 0; i < 400 && !packet.done; i++) @(posedge vif.clk_core);
      if (!packet.done) fail($sformatf("fabric packet offered in the first cycle after %s never taken", label));
      core_cycles(64);
      count_expect(REG_DL_DISCARDS, model.dl_discards, $sformatf("DL_DISCARDS after %s", label));
    endtask

    task random_state(input real duration_us);
      realtime limit;
      logic [15:0] addresses[12] = '{16'h0004, 16'h0014, 16'h001C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
                                     16'h1000, 16'h1100, 16'h2200, 16'h3304, 16'h4300};
      limit = $realtime + duration_us * 1000.0;
      for (int lane = 0; lane < NUM_LANES; lane++) phy_junk[lane] = 1;
      sink.stall_percent = 5;
      fork
        while ($realtime < limit) begin
          axil_write(addresses[random.next(12)], {random.next(65536), 16'(random.next(65536))});
        end
        while ($realtime < limit) begin
          FhgDlPacket packet;
          packet = new();
          packet.kind = DL_BAD_ETHERTYPE;
          repeat (1 + random.next(90)) packet.bytes.push_back(8'(random.next(256)));
          source.queue.push_back(packet);
          core_cycles(8 + random.next(40));
        end
        while ($realtime < limit) begin
          #(50.0 + random.next(400));
          vif.phy_los[random.next(4)] = 1'b1;
          #(1.0 + random.next(30));
          vif.phy_los = 4'b0000;
        end
      join
      for (int lane = 0; lane < NUM_LANES; lane++) phy_junk[lane] = 0;
      sink.stall_percent = 0;
    endtask

    // a lane register read and, when the source is idle, a downlink packet right after phy_los falls
    task los_release_accesses(input int lane);
      FhgDlPacket packet;
      logic [31:0] value;
      packet = dl_make(lane, 0, frame_now() + 25, DL_NORMAL, 0, 11);
      if (source.start_now(packet)) dl_sent++;
      axil_read(lane_addr(lane, LREG_WINDOW), value, 1);
      if (value[15:0] !== 16'h3203) fail($sformatf("lane %0d WINDOW read right after phy_los returned %h", lane, value));
    endtask

    task test_resets();
      logic [31:0] value;
      watchdog_ns = 250000.0;

      // power-up, then random traffic and register writes for a random start state
      chip_reset(100.0);
      core_cycles(8);
      progress("random start state");
      random_state(4.0);

      // rst_n alone in mid-traffic, minimum length
      #(random.next(8000) / 1000.0);
      progress("rst_n low for 100 ns in mid-traffic");
      chip_reset(100.0);
      first_cycle_accesses("rst_n", 0);

      // traffic
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300, 0);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // phy_los alone, shortest pulse, with a register and a fabric access right after
      progress("phy_los pulse of 1 ns on lane 1, accesses in the next cycle");
      for (int i = 0; i < 20000 && !(traffic_quiet() && vif.s_axis_tvalid !== 1'b1); i++) @(posedge vif.clk_core);
      #(1.7);
      vif.phy_los[1] = 1'b1;
      ul_disturb(1);
      #(1.0);
      vif.phy_los[1] = 1'b0;
      los_release_accesses(1);
      #(200.0);
      phy_relock(4'b0010, 0.0);
      wait_uplink_running(4'hF, 10.0);

      // phy_los in each cycle of the receive frame count crossing (lane 2)
      for (int k = 0; k < 6; k++) begin
        longint seq;
        seq = phy_next_seq[2];
        while (phy_next_seq[2] == seq) @(posedge vif.clk_core);
        core_cycles(k);
        #(0.7 * k);
        progress($sformatf("phy_los pulse on lane 2, %0d cycles after a basic frame", k));
        vif.phy_los[2] = 1'b1;
        ul_disturb(2);
        #(2.0);
        vif.phy_los[2] = 1'b0;
        los_release_accesses(2);
        #(200.0);
        phy_relock(4'b0100, 0.0);
        wait_uplink_running(4'hF, 10.0);
      end

      reset_with_uplink_held();

      // rst_n in each cycle of a register transfer between clk_cfg and clk_core
      for (int k = 0; k < 20; k++) begin
        fork
          axil_read(lane_addr(0, LREG_DROPS_LATE), value);
        join_none
        @(posedge vif.clk_cfg);
        core_cycles(k);
        #(random.next(7000) / 1000.0);
        progress($sformatf("rst_n low %0d cycles into a lane register read", k));
        chip_reset(100.0);
        first_cycle_accesses("rst_n", k);
      end

      // rst_n and phy_los together
      progress("rst_n and phy_los together");
      vif.phy_los = 4'b1111;
      #(30.0);
      chip_reset(100.0);
      first_cycle_accesses("rst_n with phy_los", 1);
      #(30.0);
      vif.phy_los = 4'b0000;

      // traffic again after the resets
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300, 0);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      wait_us(3.0);
      check_counters(0);
      check_uplink_complete();

      // rst_n under traffic with the core clocks stopped, then traffic again
      progress("rst_n low for 100 ns with clk_core and clk_cfg stopped, clocks back 2 us after it rises");
      chip_reset_clocks_stopped(100.0, 2000.0);
      first_cycle_accesses("rst_n with clk_core stopped", 0);
      check_lane_reset_values("rst_n with clk_core stopped", 1);
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300, 0);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // once more with uplink packets held in the packetizer, then traffic
      reset_with_uplink_held();
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300, 0);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      wait_us(3.0);
      check_counters(0);
      check_uplink_complete();
    endtask

    // Hold m_axis from the fifth beat of an uplink packet, so that the next packet waits
    // complete behind it and a third has started to enter the packetizer, then reset.
    task reset_with_uplink_held();
      progress("rst_n with m_axis_tready held low in mid-packet");
      for (int i = 0; i < 2000 && sink.current_beats != 5; i++) @(posedge vif.clk_core);
      if (sink.current_beats != 5) fail("no uplink packet on m_axis before the reset");
      sink.stall_left = 1000000;
      core_cycles(100);
      chip_reset(100.0);
      first_cycle_accesses("rst_n with m_axis held back", 0);
      check_lane_reset_values("rst_n in mid-traffic", 0);
    endtask

    // Read the lane registers at their reset values while every lane is still disabled. A depth
    // measured before the reset must be gone, because rst_n also resets each lane's datapath.
    task check_lane_reset_values(input string label, input bit all_registers);
      int counters[5] = '{LREG_DROPS_LATE, LREG_DROPS_EARLY, LREG_LENGTH_ERRORS, LREG_UL_OVERRUNS, LREG_TRIMS};
      progress($sformatf("lane registers at their reset values after %s", label));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        reg_expect(lane_addr(lane, LREG_WINDOW), 32'h0000_3203, $sformatf("lane %0d WINDOW after %s", lane, label));
        foreach (counters[i]) begin
          reg_expect(lane_addr(lane, counters[i]), 32'h0, $sformatf("lane %0d counter at %03h after %s", lane, counters[i], label));
        end
        for (int c = 0; c < NUM_AXC; c++) begin
          reg_expect(lane_addr(lane, LREG_DEPTH + 4 * c), 32'h0, $sformatf("lane %0d DEPTH[%0d] after %s", lane, c, label));
          if (all_registers) begin
            reg_expect(lane_addr(lane, LREG_MAP + 4 * c), 32'h0, $sformatf("lane %0d MAP[%0d] after %s", lane, c, label));
            reg_expect(lane_addr(lane, LREG_OFFSET + 4 * c), 32'h0, $sformatf("lane %0d OFFSET[%0d] after %s", lane, c, label));
            reg_expect(lane_addr(lane, LREG_DROPS + 4 * c), 32'h0, $sformatf("lane %0d DROPS[%0d] after %s", lane, c, label));
          end
        end
      end
    endtask

    // uplink flows that deliver a packet every 16 basic frames
    function int lane_flows(input int lane);
      int count;
      count = 0;
      for (int c = 0; c < NUM_AXC; c++) count += ul_expected[lane][c];
      return count;
    endfunction

    function longint lane_packets(input int lane);
      longint total;
      total = 0;
      for (int c = 0; c < NUM_AXC; c++) total += ul_seen[lane * FLOWS_PER_LANE + c];
      return total;
    endfunction

    // wait until an uplink packet of the lane has shown the given number of beats on m_axis
    task wait_for_uplink_packet(input int lane, input int beats);
      for (int i = 0; i < 20000 && !(sink.current_lane == lane && sink.current_beats == beats); i++) @(posedge vif.clk_core);
      if (!(sink.current_lane == lane && sink.current_beats == beats)) fail($sformatf("no uplink packet of lane %0d seen on m_axis", lane));
    endtask

    // lane disable and enable in mid-traffic
    task test_disable();
      logic [3:0] mask;
      logic [3:0] reenabled;
      watchdog_ns = 250000.0;
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      mask = 4'hF;

      progress("lane 1 off while its uplink packet is on m_axis");
      wait_for_uplink_packet(1, 2);
      mask[1] = 1'b0;
      set_lanes(mask);
      check_lane_status(4'hD, 4'h0, 4'hD);
      wait_us(2.0);

      progress("lane 2 off while a downlink packet to it is on s_axis");
      for (int i = 0; i < 20000 && !(source.current != null && source.current.lane == 2 && source.beat == 1); i++) begin
        @(posedge vif.clk_core);
      end
      if (!(source.current != null && source.current.lane == 2)) fail("no downlink packet to lane 2 seen on s_axis");
      mask[2] = 1'b0;
      set_lanes(mask);
      wait_us(2.0);

      progress("lane 1 back on");
      mask[1] = 1'b1;
      set_lanes(mask);
      phy_relock(4'b0010, 0.0);

      progress("lane 0 off at an arbitrary phase, back after 1 us");
      core_cycles(random.next(64));
      mask[0] = 1'b0;
      set_lanes(mask);
      wait_us(1.0);
      mask[0] = 1'b1;
      set_lanes(mask);
      phy_relock(4'b0001, 0.0);

      progress("lane 3 off and on back to back");
      mask[3] = 1'b0;
      set_lanes(mask);
      mask[3] = 1'b1;
      set_lanes(mask);
      phy_relock(4'b1000, 0.0);

      progress("lane 2 back on");
      mask[2] = 1'b1;
      set_lanes(mask);
      phy_relock(4'b0100, 0.0);

      enable_timing(3);

      wait_uplink_running(4'hF, 15.0);
      reenabled = 4'hF;
      wait_playout_aligned(reenabled, 80.0);
      dl_axc_mask[3] = 8'hFF;
      wait_us(2.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();
    endtask

    // Clear or set one lane's LANE_ENABLE bit and, for an offset of 0 or more, offer one downlink
    // packet for that lane offset cycles later. Returns whether the top passed the packet on, and
    // the cycle of its first beat counted from the write.
    task toggle_with_packet(input int lane, input bit enable, input int offset, output bit taken,
                            output longint first_offset);
      FhgDlPacket packet;
      logic [31:0] discards_before;
      logic [31:0] discards_after;
      logic [3:0] mask;
      longint base;
      mask = 4'hF;
      mask[lane] = enable;
      for (int i = 0; i < 4000 && !fabric_idle(); i++) @(posedge vif.clk_core);
      axil_read(REG_DL_DISCARDS, discards_before);
      packet = dl_make(lane, 0, frame_now() + 25, DL_NORMAL, 0, 17);
      @(posedge vif.clk_cfg);
      base = core_cycle;
      fork
        axil_write(REG_LANE_ENABLE, 32'(mask), 4'hF, 1);
      join_none
      taken = 0;
      first_offset = -1;
      if (offset >= 0) begin
        core_cycles(offset);
        if (!source.start_now(packet)) fail("fabric source busy at a lane enable or disable");
        dl_sent++;
        for (int i = 0; i < 2000 && !packet.done; i++) @(posedge vif.clk_core);
        if (!packet.done) fail($sformatf("downlink packet %0d cycles after LANE_ENABLE = %b never taken", offset, mask));
        core_cycles(64);
      end
      while (write_busy) bus_edge();
      if (offset >= 0) begin
        axil_read(REG_DL_DISCARDS, discards_after);
        taken = (discards_after == discards_before);
        first_offset = packet.first_cycle - base;
      end
      core_cycles(enable ? 32 : 96);
    endtask

    // Find the first beat offset at which the top's verdict on a packet changes after a disable or
    // an enable. Both verdicts must be seen on either side of the change.
    task find_running_edge(input int lane, input bit enable, output longint change_offset);
      int low;
      int high;
      int middle;
      bit taken;
      longint first_offset;
      bit discarded;
      longint last_before;
      longint first_after;
      bit dummy_taken;
      longint dummy_offset;
      last_before = -1000;
      first_after = 1000;
      low = 0;
      high = 48;
      while (low <= high) begin
        middle = (low + high) / 2;
        if (enable) toggle_with_packet(lane, 0, -1, dummy_taken, dummy_offset);
        toggle_with_packet(lane, enable, middle, taken, first_offset);
        if (!enable) toggle_with_packet(lane, 1, -1, dummy_taken, dummy_offset);
        discarded = !taken;
        // after a disable the later packets are discarded, after an enable the earlier ones
        if (discarded != enable) begin
          if (first_offset < first_after) first_after = first_offset;
          high = middle - 1;
        end else begin
          if (first_offset > last_before) last_before = first_offset;
          low = middle + 1;
        end
      end
      progress($sformatf("lane %0d %s: packets with a first beat up to cycle %0d %s, from cycle %0d %s", lane,
                         enable ? "enable" : "disable", last_before, enable ? "discarded" : "taken", first_after,
                         enable ? "taken" : "discarded"));
      if (first_after != last_before + 1) begin
        fail($sformatf("lane %0d %s: no single cycle in which the verdict on a downlink packet changes (%0d, %0d)", lane,
                       enable ? "enable" : "disable", last_before, first_after));
      end
      change_offset = first_after;
    endtask

    // Running falls in the cycle after the lane sees its LANE_ENABLE bit cleared. On enable the gate
    // opens in that cycle, the resets release 2 cycles later and running rises 3 cycles after that,
    // so the top starts passing packets on 5 cycles later than it stops after a disable.
    task enable_timing(input int lane);
      longint disable_edge;
      longint enable_edge;
      progress($sformatf("lane %0d: running edges against LANE_ENABLE writes", lane));
      dl_run = 0;
      for (int i = 0; i < 20000 && !fabric_idle(); i++) @(posedge vif.clk_core);
      lane_enable_unsure[lane] = 1;
      tx_mode[lane] = TX_OFF;
      ul_disturb(lane);
      for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = 0;
      find_running_edge(lane, 0, disable_edge);
      find_running_edge(lane, 1, enable_edge);
      progress($sformatf("lane %0d: running rises %0d cycles later after an enable than it falls after a disable",
                         lane, enable_edge - disable_edge));
      if (enable_edge - disable_edge != 5) begin
        fail($sformatf("lane %0d: running rises %0d cycles later after an enable than it falls after a disable, expected 5",
                       lane, enable_edge - disable_edge));
      end

      // Leave the lane enabled with the bench's view clean again. Its downlink stays off until
      // playout has realigned, because packets taken before the first realignment after an enable
      // can lose their slot flags to the unaligned transmit slot.
      lane_enabled[lane] = 1;
      lane_enable_unsure[lane] = 0;
      set_lanes(4'hF & ~(4'b0001 << lane));
      set_lanes(4'hF);
      phy_relock(4'b0001 << lane, 0.0);
      dl_axc_mask[lane] = 8'h00;
      dl_run = 1;
    endtask

    // Wait for tready as well as an empty source: a packet still inside the top, waiting for its
    // lane, holds tready low and would push the next packet's check towards a frame edge.
    function bit fabric_idle();
      return traffic_quiet() && vif.s_axis_tvalid !== 1'b1 && vif.s_axis_tready === 1'b1;
    endfunction

    // one packet with a chosen frame difference, first beat at a chosen cycle of the basic frame
    task dl_send_relative(input int lane, input int axc, input int d, input int phase, input dl_kind_e kind = DL_NORMAL);
      FhgDlPacket packet;
      for (int i = 0; i < 40000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == phase) break;
      end
      packet = dl_make(lane, axc, frame_now() + d, kind, 0, 17);
      source.queue.push_back(packet);
      dl_sent++;
    endtask

    task dl_send_for_frame(input int lane, input int axc, input longint pt_frame, input int phase);
      FhgDlPacket packet;
      for (int i = 0; i < 40000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && frame_now() >= pt_frame - 24 && lmod(lt_abs(core_cycle) + 1, 32) == phase) break;
      end
      if (frame_now() > pt_frame - 12) fail($sformatf("could not send the packet for frame %0d in time", pt_frame));
      packet = dl_make(lane, axc, pt_frame, DL_NORMAL, 0, phase);
      source.queue.push_back(packet);
      dl_sent++;
    endtask

    task write_offset(input int lane, input int axc, input int value);
      model.offset[lane][axc] = value;
      axil_write(lane_addr(lane, LREG_OFFSET + 4 * axc), 32'(value & 8'hFF));
    endtask

    // frame pulse that keeps local time where it is
    task frame_pulse_in_place(input logic [63:0] tod_high, input int cycles_ahead);
      longint pulse_cycle;
      int value;
      pulse_cycle = core_cycle + cycles_ahead;
      value = lt24(pulse_cycle + 1);
      axil_write(REG_PULSE_OFFSET, 32'(value % CYCLES_PER_RADIO_FRAME));
      if (core_cycle >= pulse_cycle) fail("frame pulse planned too close");
      while (core_cycle < pulse_cycle) @(posedge vif.clk_core);
      vif.tu_tod <= {tod_high[63:3], 3'(value / CYCLES_PER_RADIO_FRAME)};
      vif.tu_frame_pulse <= 1'b1;
      lt_reload(core_cycle + 1, value);
      @(posedge vif.clk_core);
      vif.tu_frame_pulse <= 1'b0;
      progress($sformatf("frame pulse under traffic at local time %0d", value));
    endtask

    // presentation window, offsets, wrap of local time and a frame pulse
    task test_window();
      int lo;
      int hi;
      int offsets[6] = '{4, -6, 20, 0, -32, 31};
      int default_offsets[4] = '{-5, 7, 0, 2};
      longint first;
      longint wrap_cycle;
      logic [31:0] value;
      watchdog_ns = 250000.0;
      bring_up(4'hF, 1, LT_MODULUS - HYPERFRAME_CYCLES - 300);
      dl_axc_mask[0] = 8'h7F;
      dl_axc_mask[1] = 8'h03;
      dl_axc_mask[2] = 8'h0F;
      dl_axc_mask[3] = 8'h0F;
      dl_vlan_every_other = 1;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // window lo 5, hi 40 on lane 1 with offsets on axc 2..7
      model.win_lo[1] = 5;
      model.win_hi[1] = 40;
      axil_write(lane_addr(1, LREG_WINDOW), 32'h0000_2805);
      for (int i = 0; i < 6; i++) write_offset(1, 2 + i, offsets[i]);

      // reset window on lane 3 with offsets on axc 4..7, so the lead bounds of 5 and 50 decide
      for (int i = 0; i < 4; i++) write_offset(3, 4 + i, default_offsets[i]);
      core_cycles(16);
      progress("presentation window: lo 5, hi 40 on lane 1, reset window on lane 3, with offsets");

      fork
        begin
          for (int i = 0; i < 6; i++) begin
            lo = model.window_lo(1, 2 + i);
            hi = model.window_hi(1, 2 + i);
            dl_send_relative(1, 2 + i, lo - 1, MID_FRAME_PHASE);
            dl_send_relative(1, 2 + i, lo, MID_FRAME_PHASE);
            dl_send_relative(1, 2 + i, hi, MID_FRAME_PHASE);
            dl_send_relative(1, 2 + i, hi + 1, MID_FRAME_PHASE);
          end
          dl_send_relative(1, 5, -10, MID_FRAME_PHASE);
          dl_send_relative(1, 5, -1, MID_FRAME_PHASE);
          dl_send_relative(1, 5, 3, MID_FRAME_PHASE);
          for (int i = 0; i < 4; i++) begin
            lo = model.window_lo(3, 4 + i);
            hi = model.window_hi(3, 4 + i);
            dl_send_relative(3, 4 + i, lo - 1, MID_FRAME_PHASE);
            dl_send_relative(3, 4 + i, lo, MID_FRAME_PHASE);
            dl_send_relative(3, 4 + i, hi, MID_FRAME_PHASE);
            dl_send_relative(3, 4 + i, hi + 1, MID_FRAME_PHASE);
          end
        end
        begin
          int phases[6] = '{31, 0, 15, 16, 24, 1};
          first = frame_now() + 30;
          for (int k = 0; k < 6; k++) dl_send_for_frame(0, 7, first + 16 * k, phases[k]);
        end
      join
      progress("window packets sent");

      // wrap of local time under traffic
      wrap_cycle = core_cycle + (LT_MODULUS - lt24(core_cycle));
      progress($sformatf("waiting for the local time wrap in %0d cycles", wrap_cycle - core_cycle));
      wait_cycle(wrap_cycle + 300);
      check_local_time();
      wait_us(2.0);

      // frame pulse that keeps local time
      frame_pulse_in_place(64'h0000_0002_0000_0000, 600);
      core_cycles(8);
      check_local_time();
      reg_expect(REG_TOD_LO, 32'h0000_0000 | 32'(vif.tu_tod[2:0]), "TOD_LO after the frame pulse");
      reg_expect(REG_TOD_HI, 32'h0000_0002, "TOD_HI after the frame pulse");

      // lower-bound packets with an offset folded in, on lane 3 (clk_tx rises just before
      // clk_core) and lane 2 (just after)
      write_offset(2, 6, -4);
      core_cycles(16);
      lower_bound_sweep(3, 4, 5);
      lower_bound_sweep(2, 6, 5);
      wait_us(8.0);
      check_counters(1);
      check_uplink_complete();
    endtask

    // Send a packet at the lower window bound in each cycle of the basic frame, alone and behind a
    // full packet of another container that holds the writer, so that at some phase the writer's
    // first word meets playout's read of the slot before it.
    task lower_bound_sweep(input int lane, input int axc, input int filler_axc);
      int lo;
      lo = model.window_lo(lane, axc);
      for (int behind = 0; behind < 2; behind++) begin
        progress($sformatf("lane %0d axc %0d: packets at the lower bound of %0d frames in each cycle of the basic frame%s", lane, axc, lo,
                           behind ? $sformatf(", behind a packet of axc %0d", filler_axc) : ""));
        for (int phase = 0; phase < 32; phase++) begin
          FhgDlPacket packet;
          for (int i = 0; i < 40000; i++) begin
            @(posedge vif.clk_core);
            if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == phase) break;
          end
          if (behind) begin
            packet = dl_make(lane, filler_axc, frame_now() + 20, DL_NORMAL, 0, 17);
            source.queue.push_back(packet);
            dl_sent++;
          end
          packet = dl_make(lane, axc, frame_now() + lo, DL_NORMAL, 0, 17);
          source.queue.push_back(packet);
          dl_sent++;
        end
      end
    endtask

    // each lane's packets back to back, with m_axis back-pressure
    //
    // Every 16 basic frames (512 clk_core cycles) a lane takes 8 packets of 120 payload bytes. Its
    // writer moves 8 bytes a cycle, so one packet holds it for 15 cycles and a lane's 8 packets for
    // 120. In lane order the 32 packets of a group therefore need 4 x 120 = 480 of the 512 cycles,
    // while the fabric carries them in 32 x 9 = 288 beats (56% load). The scheduler queues a group
    // dl_lead = 30 frames ahead of its first presentation frame, so the first packet is checked at
    // a lead of about 30 frames, inside the upper bound of 50, and the last one, 480 cycles or
    // 15 frames later, at a lead of about 15 frames, 10 frames above the lower bound of 5. A lead of
    // 30 frames (7.8 us) is the middle of the jitter buffer's safe range. With the load within
    // these figures a late drop is a design fault, even where s_axis was held to cause it. A group
    // that takes longer than its own period of 512 cycles to enter leaves a backlog that grows by
    // the excess at every group until packets miss the window, so that is checked as well; it
    // shows in the lead falling below 30 - 16 - 1 = 13 frames (one frame for pipeline latency).
    task test_burst();
      int lead_floor;
      watchdog_ns = 200000.0;
      dl_burst_order = 1;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      sink.stall_percent = 2;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      progress("bursts of 8 packets per lane with m_axis back-pressure, flow context reads against the lookups");
      dl_lead_min = 1000;
      dl_queue_wait_max = 0;
      flowctx_reads(20.0);
      check_counters(0);
      check_uplink_complete();
      progress($sformatf("longest wait from queueing to the last beat of a packet: %0d cycles", dl_queue_wait_max));
      if (dl_queue_wait_max > 16 * 32) begin
        fail($sformatf("a burst took %0d cycles to enter, more than the 512 cycles between bursts", dl_queue_wait_max));
      end
      lead_floor = dl_lead - FRAMES_PER_PACKET - 1;
      if (dl_lead_min < lead_floor) begin
        fail($sformatf("burst packets were checked with a lead of only %0d frames (at least %0d expected)", dl_lead_min, lead_floor));
      end
      uplink_stalls();
    endtask

    // Hold m_axis back for 34 basic frames, releasing at a different phase of lane 0's packets each
    // time. The readers fall two packets behind, so each lane must drop the overwritten packets and
    // count them, and every packet that still leaves must carry 16 whole frames in order. Packets
    // may go missing until the end of the run, while the readers catch up.
    task uplink_stalls();
      int release_phase[3] = '{0, 5, 10};
      logic [31:0] overruns;
      sink.stall_percent = 0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        overruns_allowed[lane] = 1;
        ul_skips_allowed[lane] = 1;
      end
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 2000 && !(phy_last_index[0] >= 0 && phy_last_index[0] % 16 == 15); i++) @(posedge vif.clk_core);
        progress($sformatf("m_axis held back, release %0d frames into a packet of lane 0", release_phase[k]));
        sink.stall_left = 1000000;
        core_cycles(32 * 32);
        for (int i = 0; i < 2000 && !(phy_last_index[0] >= 0 && phy_last_index[0] % 16 == release_phase[k]); i++) @(posedge vif.clk_core);
        sink.stall_left = 0;
        wait_us(4.0);
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        axil_read(lane_addr(lane, LREG_UL_OVERRUNS), overruns);
        progress($sformatf("lane %0d: %0d uplink packets overrun during the stalls", lane, overruns));
        if (overruns == 0) fail($sformatf("lane %0d UL_OVERRUNS reads 0 after m_axis was held for 34 frames", lane));
      end
      wait_us(8.0);
      check_uplink_complete();
    endtask

    // Read flow context entry 255, which no packet uses, while the depacketizer looks up an entry
    // for almost every burst packet. The lookups go first, and each read must still return 0.
    task flowctx_reads(input real duration_us);
      realtime limit;
      logic [31:0] low;
      logic [31:0] high;
      int reads;
      limit = $realtime + duration_us * 1000.0;
      reads = 0;
      axil_write(REG_FLOWCTX_ADDR, 32'd255);
      while ($realtime < limit) begin
        axil_write(REG_FLOWCTX_CMD, 32'd1);
        flowctx_wait();
        axil_read(REG_FLOWCTX_LO, low);
        axil_read(REG_FLOWCTX_HI, high);
        if ({high, low} !== 64'd0) fail($sformatf("flow context entry 255 reads %h during downlink bursts", {high, low}));
        reads++;
      end
      progress($sformatf("%0d flow context reads during the bursts", reads));
    endtask

    // depth loop with clk_tx 100 ppm fast
    task read_depth(input int axc, output int measured);
      logic [31:0] value;
      axil_read(lane_addr(0, LREG_DEPTH + 4 * axc), value);
      measured = int'(value[22:16]);
    endtask

    task read_offset(input int lane, input int axc, output int offset);
      logic [31:0] value;
      axil_read(lane_addr(lane, LREG_OFFSET + 4 * axc), value);
      offset = signed_byte(value[7:0]);
    endtask

    // Depth less offset is the lead of the packets, the same for every container of a lane within
    // the few frames that a group of packets takes to be written. Each lane is read late in the
    // 16 frames between groups, so that a depth which follows the transmit slot after its packet
    // was written shows up as a short lead. Containers that never had a packet read 0.
    task check_other_depths();
      logic [31:0] value;
      int lead[4];
      int depth;
      for (int lane = 1; lane < NUM_LANES; lane++) begin
        for (int i = 0; i < 2000 && lmod(frame_now() - 15, FRAMES_PER_PACKET) != 0; i++) @(posedge vif.clk_core);
        for (int c = 0; c < 4; c++) begin
          axil_read(lane_addr(lane, LREG_DEPTH + 4 * c), value);
          lead[c] = int'(value[22:16]) - model.offset[lane][c];
        end
        progress($sformatf("lane %0d: depth less offset %0d %0d %0d %0d", lane, lead[0], lead[1], lead[2], lead[3]));
        for (int c = 0; c < 4; c++) begin
          if (lead[c] < 39 || lead[c] > 50) begin
            fail($sformatf("lane %0d axc %0d depth less offset is %0d, outside the packets' lead of 39 to 50 frames", lane, c, lead[c]));
          end
        end
        for (int c = 4; c < NUM_AXC; c++) begin
          axil_read(lane_addr(lane, LREG_DEPTH + 4 * c), value);
          depth = int'(value[22:16]);
          if (depth != 0) fail($sformatf("lane %0d axc %0d depth reads %0d with no packet since the lane's reset", lane, c, depth));
        end
      end
    endtask

    // Lane 0 uses every container, each with a target at its depth in one of the hyperframes. Axc 6
    // gets no packet before the first tick, and axc 4 and 7 none after it, with targets away from
    // their last depths. A depth is recorded at a packet write and serves the next tick only, so
    // none of them may be trimmed then. Axc 5 has its loop off and a target 3 below its depth in
    // the first hyperframe.
    task test_depth();
      int target[NUM_AXC];
      int measured[NUM_AXC];
      int offset_before[NUM_AXC];
      int offset_after[NUM_AXC];
      int last_depth[NUM_AXC];
      bit loop_on[NUM_AXC] = '{1, 1, 1, 1, 1, 0, 1, 1};
      bit recorded[NUM_AXC];
      bit written;
      longint tick;
      int direction;
      int trims;
      watchdog_ns = 330000.0;
      for (int i = 4; i < 8; i++) clock_period[i] = period_ns / (1.0 + 100.0e-6);
      progress("clk_tx runs 100 ppm fast");

      // Start local time one cycle off the other runs, so that the hyperframe ticks fall on the
      // other clk_core edge of a clk_cfg cycle than theirs.
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 301);
      dl_axc_mask[0] = 8'hBF;
      dl_axc_mask[1] = 8'h0F;
      dl_axc_mask[2] = 8'h0F;
      dl_axc_mask[3] = 8'h0F;
      dl_depth_filter = 1;
      progress("lane 0: packets on every container but axc 6");

      // offsets of -10 frames on axc 2 and 3 of lanes 1 to 3, so that their depths differ
      for (int lane = 1; lane < NUM_LANES; lane++) begin
        write_offset(lane, 2, -10);
        write_offset(lane, 3, -10);
      end
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          progress("lanes 2 and 3: every other packet on axc 0 to 3");
          dl_gap_lanes = 4'b1100;
        end
        tick = next_tick_cycle();
        wait_cycle(tick - 12 * 32);
        trims = 0;

        // read the depths after the last packet write of the hyperframe and set the targets
        for (int c = 0; c < NUM_AXC; c++) begin
          read_depth(c, measured[c]);
          offset_before[c] = model.offset[0][c];
          recorded[c] = dl_axc_mask[0][c];
          written = 1;
          if (round == 0) begin
            target[c] = (c == 0) ? measured[c] - 2 : (c == 1) ? measured[c] + 1 : (c == 5) ? measured[c] - 3 : (c == 6) ? 20 : measured[c];
          end else if (c == 4 || c == 7) begin
            if (measured[c] != last_depth[c]) fail($sformatf("axc %0d depth moved from %0d to %0d with no packet written", c, last_depth[c], measured[c]));
            target[c] = (c == 4) ? measured[c] - 2 : measured[c] + 2;
          end else if (c == 5 || c == 6) begin
            loop_on[c] = 1;
            target[c] = measured[c];
          end else begin
            written = 0;
          end
          if (written) axil_write(lane_addr(0, LREG_DEPTH + 4 * c), {23'd0, loop_on[c], 1'b0, 7'(target[c])});
          if (recorded[c]) begin
            progress($sformatf("axc %0d: depth %0d, target %0d, offset %0d, loop %0d", c, measured[c], target[c],
                               offset_before[c], loop_on[c]));
            if (measured[c] < 30 || measured[c] > 50) fail($sformatf("axc %0d depth %0d is far from the packets' lead", c, measured[c]));
          end else begin
            progress($sformatf("axc %0d: depth %0d, target %0d, offset %0d, loop %0d, no packet since the last tick", c,
                               measured[c], target[c], offset_before[c], loop_on[c]));
          end
          if (round == 0 && c == 6 && measured[c] != 0) fail($sformatf("axc 6 depth reads %0d with no packet since the lane's reset", measured[c]));
        end
        if (core_cycle >= tick) fail("depth registers read too late for the hyperframe tick");
        wait_cycle(tick + 4 * 32);

        // stop the packets of axc 4 and 7 and start those of axc 6 before the next group is queued
        if (round == 0) begin
          dl_axc_mask[0][4] = 1'b0;
          dl_axc_mask[0][6] = 1'b1;
          dl_axc_mask[0][7] = 1'b0;
          last_depth = measured;
          progress("lane 0: packets on axc 6 from now on, none on axc 4 and 7, loops of axc 5 and 6 on at the next targets");
        end

        // check the trims and the targets
        for (int c = 0; c < NUM_AXC; c++) begin
          read_offset(0, c, offset_after[c]);
          direction = (!loop_on[c] || !recorded[c]) ? 0 : (measured[c] > target[c]) ? -1 : (measured[c] < target[c]) ? 1 : 0;
          if (offset_after[c] != imax(-32, imin(31, offset_before[c] + direction))) begin
            fail($sformatf("axc %0d offset %0d after the tick, expected %0d (depth %0d, target %0d, loop %0d)", c,
                           offset_after[c], offset_before[c] + direction, measured[c], target[c], loop_on[c]));
          end
          if (offset_after[c] != offset_before[c]) trims++;
          model.offset[0][c] = offset_after[c];
          reg_expect(lane_addr(0, LREG_DEPTH + 4 * c), {23'd0, loop_on[c], 1'b0, 7'(target[c])},
                     $sformatf("lane 0 DEPTH[%0d]", c), 32'h0000_017F);
        end
        trims_lo[0] += trims;
        trims_hi[0] += trims;
        progress($sformatf("hyperframe tick: %0d trims", trims));
        check_other_depths();
      end
      wait_us(6.0);
      check_counters(0);
      check_uplink_complete();
    endtask

    // register collisions
    task test_regs();
      logic [31:0] value;
      logic [63:0] entry;
      logic [15:0] unmapped[21] = '{16'h004C, 16'h0050, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h1018, 16'h10FC,
                                    16'h1120, 16'h123C, 16'h2320, 16'h243C, 16'h1140, 16'h1240, 16'h1340, 16'h1440,
                                    16'h1500, 16'h1FFC, 16'h5000, 16'h8000, 16'hFFFC};
      longint seen_write_issue;
      longint seen_write_done;
      longint seen_read_issue;
      longint seen_read_done;
      longint count;
      longint groups_before;
      longint seq_off;
      longint seq_on;
      longint tick;
      int offset;
      int base;
      int in_range[6] = '{20, -6, -17, 31, -32, 15};
      watchdog_ns = 250000.0;
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
      for (int lane = 0; lane < NUM_LANES; lane++) dl_axc_mask[lane] = 8'h0F;
      source.gap_percent = 5;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      // identity and reset values
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(lane_addr(0, LREG_WINDOW), 32'h0000_3203, "lane 0 WINDOW reset value", 32'h0000_FFFF);
      reg_expect(lane_addr(2, LREG_OFFSET + 4 * 7), 32'h0, "lane 2 OFFSET[7] reset value", 32'h0000_00FF);
      check_lane_status(4'hF, 4'h0, 4'hF);

      // unmapped addresses read 0 and keep nothing
      progress("unmapped addresses");
      foreach (unmapped[i]) axil_write(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped address");
      reg_expect(REG_ID, ID_VALUE, "ID after unmapped writes");
      reg_expect(REG_SRC_MAC_LO, SRC_MAC[31:0], "SRC_MAC_LO after unmapped writes");
      reg_expect(REG_LANE_ENABLE, 32'hF, "LANE_ENABLE after unmapped writes", 32'h0000_000F);

      // write strobes are ignored
      axil_write(REG_VLAN_TCI, 32'h0000_5A5A, 4'b0001);
      reg_expect(REG_VLAN_TCI, 32'h0000_5A5A, "VLAN_TCI written with one strobe", 32'h0000_FFFF);
      axil_write(REG_VLAN_TCI, 32'h0000_A00B);

      // a write and a read presented in the same cycle: the write goes first
      progress("write and read of PULSE_OFFSET in the same cycle");
      fork
        axil_write(REG_PULSE_OFFSET, 32'h0001_2345);
        axil_read(REG_PULSE_OFFSET, value);
      join
      if (value[23:0] !== 24'h012345) fail($sformatf("read issued with a write in the same cycle returned %h", value));

      // MAP write while the lane runs is ignored
      progress("MAP write to a running lane");
      axil_write(lane_addr(1, LREG_MAP), {10'd0, 6'd16, 7'd0, 9'd100});
      reg_expect(lane_addr(1, LREG_MAP), {10'd0, 6'(model.width[1][0]), 7'd0, 9'(model.start[1][0])},
                 "lane 1 MAP[0] after a write while running", 32'h003F_01FF);

      // clamp OFFSET writes to -32..31 (axc 7 carries no traffic here)
      progress("OFFSET writes inside and outside the range");
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        axil_write(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'h0000_0045);
        reg_expect(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'h0000_001F, $sformatf("lane %0d OFFSET[7] written with 69", lane), 32'h0000_00FF);
        axil_write(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'h0000_00A0);
        reg_expect(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'h0000_00E0, $sformatf("lane %0d OFFSET[7] written with -96", lane), 32'h0000_00FF);
        foreach (in_range[i]) begin
          axil_write(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'(in_range[i] & 8'hFF));
          reg_expect(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'(in_range[i] & 8'hFF), $sformatf("lane %0d OFFSET[7] written with %0d", lane, in_range[i]), 32'h0000_00FF);
        end
        axil_write(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'h0000_0000);
      end

      // downlink discards and their counter
      progress("discarded downlink packets and counter clears");
      dl_send_relative(0, 4, 25, MID_FRAME_PHASE, DL_BAD_ETHERTYPE);
      dl_send_relative(0, 4, 25, MID_FRAME_PHASE, DL_BAD_SUBTYPE);
      dl_send_relative(0, 4, 25, MID_FRAME_PHASE, DL_INVALID_FLOW);
      dl_send_relative(0, 4, 25, MID_FRAME_PHASE, DL_BAD_LENGTH);
      dl_send_relative(0, 5, -3, MID_FRAME_PHASE);
      dl_send_relative(0, 5, -3, MID_FRAME_PHASE);
      dl_send_relative(0, 6, 60, MID_FRAME_PHASE);
      core_cycles(300);
      count_expect(REG_DL_DISCARDS, model.dl_discards, "DL_DISCARDS");
      count_expect(lane_addr(0, LREG_LENGTH_ERRORS), model.lane_count[0].length_errors, "lane 0 DL_LENGTH_ERRORS");
      count_expect(lane_addr(0, LREG_DROPS_LATE), model.lane_count[0].drops_late, "lane 0 DROPS_LATE");
      count_expect(lane_addr(0, LREG_DROPS_EARLY), model.lane_count[0].drops_early, "lane 0 DROPS_EARLY");
      count_expect(lane_addr(0, LREG_DROPS + 4 * 5), model.lane_count[0].drops_axc[5], "lane 0 DROPS[5]");
      count_expect(lane_addr(0, LREG_DROPS + 4 * 6), model.lane_count[0].drops_axc[6], "lane 0 DROPS[6]");
      axil_write(REG_DL_DISCARDS, 32'h0);
      model.dl_discards.clear();
      axil_write(lane_addr(0, LREG_LENGTH_ERRORS), 32'h0);
      model.lane_count[0].length_errors.clear();
      axil_write(lane_addr(0, LREG_DROPS_LATE), 32'h0);
      model.lane_count[0].drops_late.clear();
      axil_write(lane_addr(0, LREG_DROPS_EARLY), 32'h0);
      model.lane_count[0].drops_early.clear();
      axil_write(lane_addr(0, LREG_DROPS + 4 * 5), 32'h0);
      model.lane_count[0].drops_axc[5].clear();
      reg_expect(REG_DL_DISCARDS, 32'h0, "DL_DISCARDS after a clear");
      reg_expect(lane_addr(0, LREG_LENGTH_ERRORS), 32'h0, "lane 0 DL_LENGTH_ERRORS after a clear");
      reg_expect(lane_addr(0, LREG_DROPS_LATE), 32'h0, "lane 0 DROPS_LATE after a clear");
      reg_expect(lane_addr(0, LREG_DROPS_EARLY), 32'h0, "lane 0 DROPS_EARLY after a clear");
      reg_expect(lane_addr(0, LREG_DROPS + 4 * 5), 32'h0, "lane 0 DROPS[5] after a clear");
      count_expect(lane_addr(0, LREG_DROPS + 4 * 6), model.lane_count[0].drops_axc[6], "lane 0 DROPS[6] after another clear");

      // UL_PACKETS cleared under traffic
      seen_write_issue = ul_seen_total;
      axil_write(REG_UL_PACKETS, 32'h0);
      seen_write_done = ul_seen_total;
      wait_us(3.0);
      seen_read_issue = ul_seen_total;
      axil_read(REG_UL_PACKETS, value);
      seen_read_done = ul_seen_total;
      if (longint'(value) < seen_read_issue - seen_write_done - 1 || longint'(value) > seen_read_done - seen_write_issue + 4) begin
        fail($sformatf("UL_PACKETS reads %0d after a clear, bench saw %0d..%0d", value, seen_read_issue - seen_write_done,
                       seen_read_done - seen_write_issue));
      end
      ul_count_base = seen_write_done;

      // flow context register access against packets (flow 17 = lane 1 axc 1)
      progress("flow context accesses against uplink packets");
      for (int round = 0; round < 6; round++) begin
        logic [47:0] mac;
        mac = 48'h02_EE_00_00_11_00 + round;
        base = 8'h30 * round + 5;
        ul_dst_alternate[17] = mac;
        ul_dst_alternate_ok[17] = 1;
        ul_dst_alternate_seen[17] = 0;
        seen_write_issue = ul_seen[17];
        flowctx_write(17, flow_entry(1, 1, 1, 1, mac, 8'(base)));
        seen_write_done = ul_seen[17];
        core_cycles(random.next(600));
        seen_read_issue = ul_seen[17];
        flowctx_read(17, entry);
        seen_read_done = ul_seen[17];
        count = lmod(longint'(entry[55:48]) - base, 256);
        if (count > 200) count -= 256;
        if (count < seen_read_issue - seen_write_done - 1 || count > seen_read_done - seen_write_issue + 1) begin
          fail($sformatf("flow 17 count %0d after writing %0d, bench saw %0d..%0d packets", entry[55:48], base,
                         seen_read_issue - seen_write_done, seen_read_done - seen_write_issue));
        end
        if (entry[47:0] !== mac || entry[63:56] !== {4'd1, 2'd1, 1'b1, 1'b1}) begin
          fail($sformatf("flow 17 entry reads %h after writing MAC %h", entry, mac));
        end
        core_cycles(200);
        model.dst_mac[17] = mac;
        ul_dst_alternate_ok[17] = 0;
        ul_dst_alternate_seen[17] = 0;
      end

      // uplink enable off for flow 18 (lane 1 axc 2)
      progress("uplink enable off for flow 18");
      groups_before = model.ul_discards.lo;
      flowctx_write(18, flow_entry(1, 2, 0, 1, flow_mac(18), 8'd0));
      seq_off = phy_next_seq[1];
      core_cycles(150);
      ul_flow_enabled[18] = 0;
      ul_expected[1][2] = 0;
      wait_us(10.0);
      seq_on = phy_next_seq[1];
      ul_flow_enabled[18] = 1;
      ul_resync[1][2] = 1;
      flowctx_write(18, flow_entry(1, 2, 1, 1, flow_mac(18), 8'd0));
      ul_expected[1][2] = 1;
      model.ul_discards.lo += (seq_on - seq_off) / 16 - 1;
      model.ul_discards.hi += (seq_on - seq_off) / 16 + 2;
      count_expect(REG_UL_DISCARDS, model.ul_discards, "UL_DISCARDS");
      axil_write(REG_UL_DISCARDS, 32'h0);
      model.ul_discards.clear();
      reg_expect(REG_UL_DISCARDS, 32'h0, "UL_DISCARDS after a clear");

      // uplink packets take the VLAN tag once ROE.vlan_en is set
      progress("ROE vlan_en set under traffic");
      ul_vlan_either = 1;
      axil_write(REG_ROE, {15'd0, 1'b1, 8'd0, SUBTYPE});
      model.vlan_en = 1;
      wait_us(1.5);
      ul_vlan_either = 0;
      wait_us(5.0);

      // OFFSET writes against the trims of one hyperframe tick (lane 3, axc 0..3)
      tick = next_tick_cycle();
      progress($sformatf("OFFSET writes against depth-loop trims, tick in %0d cycles", tick - core_cycle));
      wait_cycle(tick - 4000);
      tx_mode[3] = TX_OFF;
      for (int c = 0; c < 4; c++) axil_write(lane_addr(3, LREG_DEPTH + 4 * c), 32'h0000_0100);
      wait_cycle(tick - 14);
      for (int c = 0; c < 4; c++) axil_write(lane_addr(3, LREG_OFFSET + 4 * c), 32'h0000_0005);
      core_cycles(64);
      for (int c = 0; c < 4; c++) axil_write(lane_addr(3, LREG_DEPTH + 4 * c), 32'h0000_0000);
      for (int c = 0; c < 4; c++) begin
        read_offset(3, c, offset);
        progress($sformatf("lane 3 axc %0d offset %0d after the write and the trim", c, offset));
        if (offset != 5 && offset != 4) fail($sformatf("lane 3 OFFSET[%0d] reads %0d: the register write was lost to a trim", c, offset));
        model.offset[3][c] = offset;
      end
      trims_lo[3] += 4;
      trims_hi[3] += 4;
      wait_us(2.0);
      check_counters(1);
      check_uplink_complete();
      test_mode_registers();
    endtask

    // switch the clock muxes while clk_core, clk_cfg and clk_scan are all low, so that no domain
    // sees a short pulse
    task switch_to_test_mode();
      do @(negedge vif.clk_core); while (vif.clk_cfg !== 1'b0 || vif.clk_scan !== 1'b0);
      vif.test_mode = 1'b1;
      axi_on_scan = 1;
      progress("test_mode = 1, scan_en = 0: every domain on clk_scan");
    endtask

    // registers of the top and of each lane in test mode, with every lane disabled
    task test_mode_registers();
      logic [31:0] time_first;
      logic [31:0] time_last;
      longint scan_first;
      longint scan_last;
      longint advance;
      set_lanes(4'b0000);
      sink.checking = 0;
      wait_us(1.0);

      // Lane 2 receives a constant marker. Its framer runs on clk_scan in test mode, but the link
      // status crosses on the gated clock, which stays stopped while the lane is disabled.
      phy_hold_marker[2] = 1;
      switch_to_test_mode();
      repeat (64) @(posedge vif.clk_scan);
      reg_expect(REG_ID, ID_VALUE, "ID in test mode");
      reg_expect(REG_LANE_STATUS, 32'h0, "LANE_STATUS in test mode with every lane disabled", 32'h0000_0FFF);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        reg_expect(lane_addr(lane, LREG_WINDOW), {16'd0, 8'(model.win_hi[lane]), 8'(model.win_lo[lane])},
                   $sformatf("lane %0d WINDOW in test mode", lane), 32'h0000_FFFF);
        axil_write(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'(lane + 1));
        reg_expect(lane_addr(lane, LREG_OFFSET + 4 * 7), 32'(lane + 1), $sformatf("lane %0d OFFSET[7] written in test mode", lane), 32'h0000_00FF);
      end

      // local time counts clk_scan cycles
      scan_first = scan_cycle;
      axil_read(REG_LOCAL_TIME, time_first);
      repeat (100) @(posedge vif.clk_scan);
      scan_last = scan_cycle;
      axil_read(REG_LOCAL_TIME, time_last);
      advance = lmod(longint'(time_last) - longint'(time_first), LT_MODULUS);
      if (advance < scan_last - scan_first - 4 || advance > scan_last - scan_first + 4) begin
        fail($sformatf("LOCAL_TIME advanced by %0d in %0d clk_scan cycles of test mode", advance, scan_last - scan_first));
      end
      reg_expect(REG_LANE_STATUS, 32'h0, "LANE_STATUS at the end of test mode", 32'h0000_0FFF);
      progress("test mode registers checked");
      rx_capture_edge(0);
    endtask

    // In test mode the receive domain runs on clk_scan and must capture on its rising edge. Lane 0
    // gets junk words and one marker that stands at the pins only around a rising edge of clk_scan,
    // so its framer finds the marker only when it samples there.
    task rx_capture_edge(input int lane);
      realtime scan_rise;
      realtime next_source;
      realtime next_rise;
      realtime lead;
      bit placed;
      logic [3:0] mask;
      mask = 4'b0001 << lane;
      phy_junk[lane] = 1;
      axil_write(REG_LANE_ENABLE, 32'(mask));
      repeat (200) @(posedge vif.clk_scan);
      reg_expect(REG_LANE_STATUS, {20'd0, mask, 4'h0, 4'h0}, $sformatf("LANE_STATUS in test mode with lane %0d on junk words", lane),
                 32'h0000_0FFF);

      // the word sent at a source edge reaches the pins 1 ns later and stays one source period
      @(posedge vif.clk_scan);
      scan_rise = $realtime;
      placed = 0;
      for (int i = 0; i < 400 && !placed; i++) begin
        @(negedge vif.clk_rx[lane]);
        next_source = $realtime + clock_period[lane] / 2.0;
        next_rise = scan_rise;
        while (next_rise < next_source) next_rise += 32.552;
        lead = next_rise - (next_source + 1.0);
        if (lead > 2.0 && lead < clock_period[lane] - 2.0) begin
          phy_hold_marker[lane] = 1;
          @(posedge vif.clk_rx[lane]);
          #(0.1);
          phy_hold_marker[lane] = 0;
          placed = 1;
          progress($sformatf("lane %0d: one marker at the pins from %0.3f to %0.3f ns, clk_scan rises at %0.3f ns", lane,
                             next_source + 1.0, next_source + 1.0 + clock_period[lane], next_rise));
        end
      end
      if (!placed) fail($sformatf("lane %0d: no source word found around a rising edge of clk_scan", lane));
      repeat (200) @(posedge vif.clk_scan);
      reg_expect(REG_LANE_STATUS, {20'd0, mask, 4'h0, mask}, $sformatf("LANE_STATUS in test mode after a marker on lane %0d around a rising clk_scan edge", lane),
                 32'h0000_0FFF);
      phy_junk[lane] = 0;
      axil_write(REG_LANE_ENABLE, 32'h0);
      repeat (64) @(posedge vif.clk_scan);
    endtask

    // loss of lock
    task test_los();
      watchdog_ns = 200000.0;
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);

      progress("phy_los on lane 1 while its uplink packet is on m_axis");
      wait_for_uplink_packet(1, 2);
      #(2.3);
      vif.phy_los[1] = 1'b1;
      ul_disturb(1);
      overruns_allowed[1] = 1;
      begin
        longint seen_other[NUM_LANES];
        for (int lane = 0; lane < NUM_LANES; lane++) seen_other[lane] = lane_packets(lane);
        wait_us(1.0);
        check_lane_status(4'hD, 4'h2, 4'hF);
        wait_us(4.0);
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lane != 1 && lane_packets(lane) - seen_other[lane] < lane_flows(lane)) begin
            fail($sformatf("lane %0d sent only %0d uplink packets in 5 us while lane 1 was out of lock", lane,
                           lane_packets(lane) - seen_other[lane]));
          end
        end
      end
      progress("lane 1 transmit stayed in frame during loss of lock");
      vif.phy_los[1] = 1'b0;
      #(200.0);
      phy_relock(4'b0010, 0.0);
      wait_uplink_running(4'hF, 10.0);

      progress("phy_los pulse of 3 ns on lane 2");
      core_cycles(random.next(300));
      #(3.1);
      vif.phy_los[2] = 1'b1;
      ul_disturb(2);
      overruns_allowed[2] = 1;
      #(3.0);
      vif.phy_los[2] = 1'b0;
      #(300.0);
      phy_relock(4'b0100, 0.0);
      wait_uplink_running(4'hF, 10.0);

      progress("phy_los pulse of 0.4 ns on lane 3");
      core_cycles(random.next(300));
      #(5.3);
      vif.phy_los[3] = 1'b1;
      ul_disturb(3);
      overruns_allowed[3] = 1;
      #(0.4);
      vif.phy_los[3] = 1'b0;
      #(300.0);
      phy_relock(4'b1000, 0.0);
      wait_uplink_running(4'hF, 10.0);
      bad_marker(0);

      wait_us(3.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();
    endtask

    // A K word with other data in the marker's place is no marker, so the framer hunts again, and
    // a K word with other data inside a basic frame must not end the hunt. Then a real marker
    // comes at the next basic frame.
    task bad_marker(input int lane);
      logic [3:0] link;
      link = 4'hF;
      link[lane] = 1'b0;
      progress($sformatf("lane %0d: K word with data BC50 in place of the next hyperframe marker", lane));
      phy_bad_marker[lane] = 1;
      for (int i = 0; i < 10000 && phy_bad_marker[lane]; i++) @(posedge vif.clk_core);
      if (phy_bad_marker[lane]) fail($sformatf("lane %0d: no hyperframe marker within 10000 cycles", lane));
      ul_disturb(lane);
      wait_us(0.5);
      check_lane_status(link, 4'h0, 4'hF);
      progress($sformatf("lane %0d: K word with data 3CBC in IQ word 9 while the framer hunts", lane));
      phy_stray_k_word[lane] = 9;
      wait_us(1.0);
      check_lane_status(link, 4'h0, 4'hF);
      phy_relock(4'b0001 << lane, 0.0);
      wait_uplink_running(4'hF, 10.0);
      check_lane_status(4'hF, 4'h0, 4'hF);
    endtask

    // Find the smallest delay from a LANE_ENABLE write, issued at a clk_cfg edge, to a packet
    // offered on s_axis at which the top passes the packet on to the lane. Runs before traffic.
    task find_enable_offset(input int lane, output int offset);
      int low;
      int high;
      int middle;
      bit taken;
      longint first_offset;
      bit dummy_taken;
      longint dummy_offset;
      lane_enable_unsure[lane] = 1;
      tx_mode[lane] = TX_OFF;
      ul_disturb(lane);
      for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = 0;
      low = 0;
      high = 48;
      offset = -1;
      while (low <= high) begin
        middle = (low + high) / 2;
        toggle_with_packet(lane, 0, -1, dummy_taken, dummy_offset);
        toggle_with_packet(lane, 1, middle, taken, first_offset);
        if (taken) begin
          offset = middle;
          high = middle - 1;
        end else begin
          low = middle + 1;
        end
      end
      if (offset < 0) fail($sformatf("lane %0d: no packet taken within 48 cycles of an enable", lane));
      progress($sformatf("lane %0d: a packet offered %0d cycles after the enable write is the first one taken", lane, offset));

      // leave the lane enabled with the bench's view clean again
      lane_enabled[lane] = 1;
      lane_enable_unsure[lane] = 0;
      set_lanes(4'hF & ~(4'b0001 << lane));
      set_lanes(4'hF);
      phy_relock(4'b0001 << lane, 0.0);
    endtask

    // Disable a lane at full load, keep it off for off_us, and enable it again tick_lead_frames
    // basic frames before a hyperframe tick. The lane's last group of downlink packets is offered
    // again from the first cycle in which the lane takes packets, and later groups follow as usual.
    // Playout realigns at the tick, and from there every played frame must match the model,
    // including frames of packets taken before the realignment.
    task reenable_lane(input int lane, input int enable_offset, input real off_us, input int tick_lead_frames);
      logic [3:0] mask;
      longint tick;
      longint base;
      longint group;
      FhgDlPacket packet;
      mask = 4'hF;
      mask[lane] = 1'b0;
      progress($sformatf("lane %0d off for %0.1f us with the other lanes at full load", lane, off_us));
      set_lanes(mask);
      wait_us(off_us);

      // wait for the planned lead to the tick and for a quiet fabric between two groups
      tick = next_tick_cycle();
      if (tick - core_cycle < 32 * tick_lead_frames + 640) tick += HYPERFRAME_CYCLES;
      wait_cycle(tick - 32 * tick_lead_frames);
      for (int i = 0; i < 4000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && lmod(frame_now() + dl_lead, FRAMES_PER_PACKET) inside {[2:12]}) break;
      end

      // enable, and offer the lane's last group from the first cycle in which it is taken
      group = dl_last_group;
      @(posedge vif.clk_cfg);
      base = core_cycle;
      fork
        axil_write(REG_LANE_ENABLE, 32'hF, 4'hF, 1);
      join_none
      core_cycles(enable_offset);
      lane_enabled[lane] = 1;
      packet = dl_make(lane, 0, group, DL_NORMAL, 0, 21);
      if (!source.start_now(packet)) fail($sformatf("fabric source busy at the enable of lane %0d", lane));
      dl_sent++;
      for (int c = 1; c < NUM_AXC; c++) if (dl_wanted(lane, c, group)) dl_push(lane, c, group);
      while (write_busy) bus_edge();
      ul_disturb(lane);
      for (int c = 0; c < NUM_AXC; c++) ul_expected[lane][c] = (model.width[lane][c] > 0) && ul_flow_enabled[lane * FLOWS_PER_LANE + c];
      tx_settle(lane);
      tx_zero_before[lane] = tick;
      phy_relock(4'b0001 << lane, 0.0);
      for (int i = 0; i < 400 && !packet.done; i++) @(posedge vif.clk_core);
      progress($sformatf("lane %0d on: first packet (axc 0, frame %0d) taken %0d cycles after the write, %0d frames before the hyperframe tick",
                         lane, group, packet.first_cycle - base, (tick - packet.first_cycle) / 32));

      // check every played frame from the realignment at the tick on
      wait_cycle(tick + 16);
      tx_align_armed[lane] = 1;
      wait_cycle(tick + 64 * 32);
      if (tx_mode[lane] != TX_STRICT) fail($sformatf("lane %0d playout did not realign at the hyperframe tick", lane));
      tx_align_armed[lane] = 0;
      tx_zero_before[lane] = -1;
    endtask

    task test_reenable();
      int enable_offset[NUM_LANES];
      watchdog_ns = 800000.0;
      bring_up(4'hF, 0, 5 * HYPERFRAME_CYCLES - 300);
      for (int lane = 0; lane < NUM_LANES; lane++) find_enable_offset(lane, enable_offset[lane]);
      dl_run = 1;
      wait_playout_aligned(4'hF, 80.0);
      wait_uplink_running(4'hF, 15.0);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        reenable_lane(lane, enable_offset[lane], 24.0, 40);
        wait_uplink_running(4'hF, 15.0);
      end
      check_lane_status(4'hF, 4'h0, 4'hF);
      check_counters(0);
      check_uplink_complete();
    endtask

    // Packets at the lower window bound with gaps on s_axis, in every cycle of the basic frame,
    // alone and behind a full packet of filler_axc. Each beat after the first waits 1 to 8 cycles
    // with a chance of one half.
    task gap_sweep(input int lane, input int axc, input int filler_axc);
      int lo;
      int beats;
      int gaps;
      lo = model.window_lo(lane, axc);
      for (int behind = 0; behind < 2; behind++) begin
        progress($sformatf("lane %0d axc %0d: packets at the lower bound of %0d frames with gaps of 1 to 8 cycles, in each cycle of the basic frame%s",
                           lane, axc, lo, behind ? $sformatf(", behind a packet of axc %0d", filler_axc) : ""));
        gaps = 0;
        for (int phase = 0; phase < 32; phase++) begin
          FhgDlPacket packet;
          for (int i = 0; i < 40000; i++) begin
            @(posedge vif.clk_core);
            if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == phase) break;
          end
          if (behind) begin
            packet = dl_make(lane, filler_axc, frame_now() + 20, DL_NORMAL, 0, 17);
            source.queue.push_back(packet);
            dl_sent++;
          end
          packet = dl_make(lane, axc, frame_now() + lo, DL_NORMAL, 0, 17);
          beats = (packet.bytes.size() + 15) / 16;
          for (int b = 1; b < beats; b++) begin
            if (random.next(2) == 1) begin
              packet.gaps[b] = 1 + random.next(8);
              gaps += packet.gaps[b];
            end
          end
          source.queue.push_back(packet);
          dl_sent++;
        end
        progress($sformatf("lane %0d axc %0d: %0d gap cycles in 32 packets", lane, axc, gaps));
      end
    endtask

    // One packet with a long gap before its last beat, lead_extra frames above the lower bound
    task long_gap(input int lane, input int axc, input int lead_extra, input int gap);
      FhgDlPacket packet;
      int beats;
      for (int i = 0; i < 40000; i++) begin
        @(posedge vif.clk_core);
        if (fabric_idle() && lmod(lt_abs(core_cycle) + 1, 32) == MID_FRAME_PHASE) break;
      end
      packet = dl_make(lane, axc, frame_now() + model.window_lo(lane, axc) + lead_extra, DL_NORMAL, 0, 17);
      beats = (packet.bytes.size() + 15) / 16;
      packet.gaps[beats - 1] = gap;
      progress($sformatf("lane %0d axc %0d: packet for frame %0d, %0d frames above the lower bound, %0d idle cycles before its last beat",
                         lane, axc, packet.pt_frame, lead_extra, gap));
      source.queue.push_back(packet);
      dl_sent++;
      for (int i = 0; i < 2000 && !packet.done; i++) @(posedge vif.clk_core);
    endtask

    // tvalid gaps inside s_axis packets on lanes 3 and 2, whose clk_tx rises just before and just
    // after clk_core, with the mixed map. Axc 0 (16 bits) and axc 6 (18 bits) carry only the test's
    // packets, so that slots without one must play zero.
    task test_gaps();
      int long_cases[5][3] = '{'{0, 0, 60}, '{0, 1, 60}, '{0, 2, 60}, '{1, 0, 40}, '{0, 10, 200}};
      int lanes[2] = '{3, 2};
      watchdog_ns = 400000.0;
      lane_map[3] = 1;
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
      dl_axc_mask[2] = 8'hBE;
      dl_axc_mask[3] = 8'hBE;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      foreach (lanes[i]) begin
        gap_sweep(lanes[i], 0, 1);
        gap_sweep(lanes[i], 6, 1);
      end
      foreach (lanes[i]) begin
        foreach (long_cases[k]) long_gap(lanes[i], long_cases[k][0], long_cases[k][1], long_cases[k][2]);
      end
      wait_us(20.0);
      check_counters(1);
      check_uplink_complete();
    endtask

    // The depth loop's new offset of axc c reaches the lane's check 3 + c cycles after the lane's
    // hyperframe tick, and a short packet sent alone reaches the check 7 cycles after its first
    // beat, both counted in local time.
    localparam int TRIM_FIRST_PHASE = 3;
    localparam int CHECK_DELAY_ALONE = 7;

    // One packet at the lower bound, checked in the first cycle in which the trimmed offset of its
    // container is in force. Its window and slot still take the offset from before the trim.
    task trim_probe(input int lane, input int axc, input longint tick);
      FhgDlPacket packet;
      longint first;
      int d;
      first = tick + TRIM_FIRST_PHASE + axc - CHECK_DELAY_ALONE;
      d = model.window_lo(lane, axc);
      while (core_cycle < first - 1) @(posedge vif.clk_core);
      packet = dl_make(lane, axc, frame_abs(first + CHECK_DELAY_ALONE) + d, DL_NORMAL, 0, 9);
      packet.check_delay = CHECK_DELAY_ALONE;
      if (!source.start_now(packet)) fail($sformatf("fabric source busy ahead of the trim of lane %0d axc %0d", lane, axc));
      dl_sent++;
      for (int i = 0; i < 20 && packet.first_cycle < 0; i++) @(posedge vif.clk_core);
      if (packet.first_cycle != first) fail($sformatf("trim probe of lane %0d axc %0d taken in cycle %0d, planned %0d", lane, axc, packet.first_cycle, first));
      model.offset[lane][axc] = imax(-32, model.offset[lane][axc] - 1);
      progress($sformatf("lane %0d axc %0d: packet for frame %0d at the lower bound of %0d frames, checked as the trim takes effect",
                         lane, axc, packet.pt_frame, d));
    endtask

    // Depth-loop trims under traffic on lanes 2 and 3 with the mixed map. Every mapped container of
    // both lanes loops to a target of 0, so each tick lowers its offset by one frame, and no packet
    // of the scheduler is checked near a tick. At two ticks a packet at the lower bound is checked
    // in the first cycle of a new offset, on axc 0 (16 bits) of one lane and axc 6 (18 bits) of the
    // other.
    task test_trim();
      int probe_lane[2][2] = '{'{2, 3}, '{3, 2}};
      int probe_axc[2] = '{0, 6};
      longint tick;
      int offset;
      int trims;
      watchdog_ns = 400000.0;
      lane_map[3] = 1;
      bring_up(4'hF, 1, 5 * HYPERFRAME_CYCLES - 300);
      dl_tick_quiet = 4'hF;
      dl_run = 1;
      wait_playout_aligned(4'hF, 20.0);
      wait_uplink_running(4'hF, 15.0);
      for (int lane = 2; lane < 4; lane++) begin
        for (int c = 0; c < NUM_AXC; c++) begin
          if (model.width[lane][c] > 0) axil_write(lane_addr(lane, LREG_DEPTH + 4 * c), 32'h0000_0100);
        end
      end
      progress("lanes 2 and 3: depth loops on with a target of 0");
      for (int round = 0; round < 3; round++) begin
        tick = next_tick_cycle();
        if (tick - core_cycle < 1000) tick += HYPERFRAME_CYCLES;

        // the first tick only starts the trims, the next two carry a probe each
        if (round > 0) begin
          fork
            trim_probe(probe_lane[round - 1][0], probe_axc[0], tick);
            begin
              wait_cycle(tick - 1);
              trim_probe(probe_lane[round - 1][1], probe_axc[1], tick);
            end
          join
        end
        wait_cycle(tick + 64);

        // check the trims and take them into the model
        trims = 0;
        for (int lane = 2; lane < 4; lane++) begin
          for (int c = 0; c < NUM_AXC; c++) begin
            if (model.width[lane][c] == 0) continue;
            read_offset(lane, c, offset);
            if (round > 0 && (lane == probe_lane[round - 1][0] && c == probe_axc[0] || lane == probe_lane[round - 1][1] && c == probe_axc[1])) begin
              if (offset != model.offset[lane][c]) fail($sformatf("lane %0d axc %0d offset %0d after the tick, expected %0d", lane, c, offset, model.offset[lane][c]));
            end else begin
              if (offset != model.offset[lane][c] - 1) fail($sformatf("lane %0d axc %0d offset %0d after the tick, expected %0d", lane, c, offset, model.offset[lane][c] - 1));
              model.offset[lane][c] = offset;
            end
            trims_lo[lane] += 1;
            trims_hi[lane] += 1;
            trims++;
          end
        end
        progress($sformatf("hyperframe tick: %0d trims on lanes 2 and 3", trims));
      end
      wait_us(20.0);
      check_counters(1);
      check_uplink_complete();
    endtask

    // A frame's last word at the PHY pins reaches the uplink reader's count of completed frames
    // 22 to 23 cycles later on lane 2 (demapper, Gray crossing and the count's own flop)
    localparam int UL_FRAME_SEEN_DELAY = 23;

    function int ul_group_count(input int lane, input longint first_frame);
      return ul_group_sent[lane].exists(first_frame) ? ul_group_sent[lane][first_frame] : 0;
    endfunction

    // Hold m_axis from frame 3 of a group until the group after next has reached the give-up lag,
    // and release it a few cycles later. Each lane in turn runs alone with the mixed map. While
    // m_axis is held the reader waits on container 0 (16 bits) of that group, a copy that would
    // end well inside the next frame, so a reader that gave up one frame late would send it.
    task test_giveup();
      int mapped;
      longint group;
      longint held_group;
      longint seen_cycle;
      longint expected;
      logic [31:0] overruns;
      int release_offset[2] = '{4, 10};
      watchdog_ns = 800000.0;
      for (int lane = 0; lane < NUM_LANES; lane++) lane_map[lane] = 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        sink.stall_left = 0;
        bring_up(4'b0001 << lane, 0, 5 * HYPERFRAME_CYCLES - 300);
        wait_uplink_running(4'b0001 << lane, 40.0);
        overruns_allowed[lane] = 1;
        ul_skips_allowed[lane] = 1;
        mapped = 0;
        for (int c = 0; c < NUM_AXC; c++) mapped += ul_expected[lane][c];
        expected = 0;
        for (int round = 0; round < 2; round++) begin
          for (int i = 0; i < 4000 && !(phy_last_index[lane] >= 0 && phy_last_index[lane] % FRAMES_PER_PACKET == 3); i++) @(posedge vif.clk_core);
          group = phy_next_seq[lane] - 4;
          held_group = group + 2 * FRAMES_PER_PACKET;
          sink.stall_left = 1000000;
          progress($sformatf("lane %0d: m_axis held from frame %0d, to be released %0d cycles after the group of frame %0d has reached the give-up lag",
                             lane, group + 3, release_offset[round], held_group));

          // release a few cycles after the count of completed frames reaches the lag
          while (phy_next_seq[lane] <= held_group + UL_GIVE_UP_LAG - 1) @(posedge vif.clk_core);
          seen_cycle = hist_last_cycle[lane][int'(lmod(held_group + UL_GIVE_UP_LAG - 1, HISTORY))] + UL_FRAME_SEEN_DELAY;
          wait_cycle(seen_cycle + release_offset[round]);
          sink.stall_left = 0;
          wait_us(12.0);

          // check the held group and the next one, and count what the reader gave up
          if (!model.ul_given_up(UL_GIVE_UP_LAG)) fail("model does not give up a packet at the lag");
          if (ul_group_count(lane, held_group) != 0) begin
            fail($sformatf("lane %0d: %0d packets of frames %0d.. sent, after the reader reached the give-up lag of %0d frames",
                           lane, ul_group_count(lane, held_group), held_group, UL_GIVE_UP_LAG));
          end
          if (ul_group_count(lane, held_group + FRAMES_PER_PACKET) != mapped) begin
            fail($sformatf("lane %0d: %0d of %0d packets of frames %0d.. sent after the release",
                           lane, ul_group_count(lane, held_group + FRAMES_PER_PACKET), mapped, held_group + FRAMES_PER_PACKET));
          end
          for (longint g = group - FRAMES_PER_PACKET; g <= held_group; g += FRAMES_PER_PACKET) expected += mapped - ul_group_count(lane, g);
          progress($sformatf("lane %0d: packets sent of the groups of frames %0d to %0d: %0d %0d %0d %0d", lane, group - FRAMES_PER_PACKET, held_group,
                             ul_group_count(lane, group - FRAMES_PER_PACKET), ul_group_count(lane, group), ul_group_count(lane, held_group - FRAMES_PER_PACKET),
                             ul_group_count(lane, held_group)));
        end

        // every packet not sent is counted once
        axil_read(lane_addr(lane, LREG_UL_OVERRUNS), overruns);
        progress($sformatf("lane %0d: UL_OVERRUNS %0d, expected %0d", lane, overruns, expected));
        if (longint'(overruns) != expected) fail($sformatf("lane %0d UL_OVERRUNS reads %0d, expected %0d", lane, overruns, expected));
        check_counters(0);
        check_uplink_complete();
      end
    endtask

    // time from a clk_core rising edge to the next rising edge of a lane's clk_tx
    task measure_tx_phase(input int lane, output real phase_ns);
      realtime core_edge;
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_tx[lane]);
      phase_ns = $realtime - core_edge;
      progress($sformatf("lane %0d: clk_tx rises %0.3f ns after clk_core", lane, phase_ns));
    endtask

    // Move a lane's clk_tx rising edges to phase_ns after a clk_core rising edge by stretching one
    // clk_tx cycle, while the chip reset still holds the lanes or right after the lane's clocks
    // have restarted.
    task shift_tx_clock(input int lane, input real phase_ns);
      realtime core_edge;
      real shift;
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_tx[lane]);
      shift = phase_ns - ($realtime - core_edge);
      while (shift < 0.0) shift += period_ns;
      while (shift >= period_ns) shift -= period_ns;
      clock_period[4 + lane] = period_ns + shift;
      @(posedge vif.clk_tx[lane]);
      clock_period[4 + lane] = period_ns;
      @(posedge vif.clk_tx[lane]);
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_tx[lane]);
      progress($sformatf("lane %0d: clk_tx rises %0.3f ns after clk_core", lane, $realtime - core_edge));
    endtask

    task run();
      real tx_phase_ns;
      $timeformat(-9, 0, "", 0);
      bench_init();
      fork
        source.run();
        sink.run();
        dl_scheduler();
        liveness();
      join_none
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("lane=%d", test_lane));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("period_ns=%f", period_ns));
      for (int i = 0; i < 8; i++) clock_period[i] = period_ns;
      progress($sformatf("test %s lane %0d, clk_core period %0.3f ns", test_name, test_lane, period_ns));
      if ($value$plusargs("tx_phase_ns=%f", tx_phase_ns)) begin
        for (int lane = 0; lane < NUM_LANES; lane++) shift_tx_clock(lane, tx_phase_ns);
      end
      // +test= names one test, or several in turn separated by commas; a test may carry its lane
      // after a colon (restart:2). Each test of a sequence starts from a chip reset in bring_up,
      // with the knobs that tests set back at their defaults, and has its own watchdog.
      split_tests(test_name);
      fork
        begin
          while (!finished) begin
            #(1000.0);
            if (!finished && $realtime - test_started > watchdog_ns) begin
              fail($sformatf("watchdog: test %s still running after %0t ns", test_now, watchdog_ns));
              finish_run();
            end
          end
        end
      join_none
      foreach (sequence_tests[i]) begin
        if (i > 0) test_knobs_default();
        test_now = sequence_tests[i];
        test_started = $realtime;
        if (sequence_tests.size() > 1) progress($sformatf("test %s lane %0d of the sequence %s", test_now, sequence_lanes[i], test_name));
        case (test_now)
          "workload": test_workload();
          "restart": test_restart(sequence_lanes[i]);
          "resets": test_resets();
          "disable": test_disable();
          "window": test_window();
          "burst": test_burst();
          "depth": test_depth();
          "regs": test_regs();
          "los": test_los();
          "reenable": test_reenable();
          "gaps": test_gaps();
          "trim": test_trim();
          "giveup": test_giveup();
          "realign": test_realign();
          "txstop": test_txstop();
          "ltstep": test_ltstep();
          "trimstop": test_trimstop(sequence_lanes[i]);
          "txtick": test_txtick();
          "drain": test_drain();
          "frames": test_frames();
          default: fail($sformatf("unknown test %s", test_now));
        endcase
      end
      finish_run();
    endtask

    // Tests of the transmit side's alignment, the lane disable's drain and the frame lengths
    `include "fhg_test_transmit.svh"
    `include "fhg_test_drain.svh"
    `include "fhg_test_frames.svh"

    // The tests of +test=, in order, each with its lane (+lane= where none is given)
    string sequence_tests[$];
    int sequence_lanes[$];
    string test_now = "";
    realtime test_started = 0.0;

    function void split_tests(input string text);
      string item;
      int colon;
      int lane;
      sequence_tests.delete();
      sequence_lanes.delete();
      item = "";
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          colon = -1;
          for (int k = 0; k < item.len(); k++) if (item[k] == ":") colon = k;
          lane = test_lane;
          if (colon >= 0) begin
            lane = item.substr(colon + 1, item.len() - 1).atoi();
            item = item.substr(0, colon - 1);
          end
          sequence_tests.push_back(item);
          sequence_lanes.push_back(lane);
          item = "";
        end else begin
          item = {item, text.substr(i, i)};
        end
      end
    endfunction

    // Knobs that single tests set, back at their declared values before the next test of a sequence
    function void test_knobs_default();
      watchdog_ns = 400000.0;
      dl_tick_quiet = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_map[lane] = -1;
        dl_axc_mask[lane] = '1;
        overruns_allowed[lane] = 0;
        ul_skips_allowed[lane] = 0;

        // Restart every PHY stream at BF 0, as at the start of a run. The stream's own marker
        // could otherwise reach a lane between its enable and the relock in bring_up, and the
        // lane would lock to a hyperframe that the relock then breaks.
        phy_restart[lane] = 1;
      end
    endfunction
  endclass

endpackage
