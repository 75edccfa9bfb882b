// Lane register block

module lane_regs #(
  parameter int NUM_AXC = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req,
  input  logic                  write,
  input  logic [11:0]           addr,
  input  logic [21:0]           wdata,
  output logic                  ack,
  output logic [31:0]           rdata,
  input  logic                  map_lock,
  output logic                  cfg_busy,
  output logic [NUM_AXC*6-1:0]  cfg_width,
  output logic [NUM_AXC*9-1:0]  cfg_start,
  output logic [NUM_AXC*9-1:0]  cfg_rx_base,
  output logic [NUM_AXC*15-1:0] cfg_jb_base,
  output logic [7:0]            cfg_win_lo,
  output logic [7:0]            cfg_win_hi,
  output logic [NUM_AXC*7-1:0]  cfg_target,
  output logic [NUM_AXC-1:0]    cfg_loop_en,
  output logic [NUM_AXC*8-1:0]  offset,
  input  logic                  trim_valid,
  input  logic [3:0]            trim_axc,
  input  logic                  trim_up,
  input  logic [NUM_AXC*7-1:0]  depth,
  input  logic                  ev_drop_late,
  input  logic                  ev_drop_early,
  input  logic [3:0]            ev_drop_axc,
  input  logic                  ev_len_err,
  input  logic                  ev_trim,
  input  logic                  ev_ul_overrun
);

  localparam int INDEX_BITS = (NUM_AXC > 1) ? $clog2(NUM_AXC) : 1;

  typedef logic [INDEX_BITS-1:0] axc_index_t;

  // address decode
  logic [3:0] group;
  logic [5:0] index;
  logic       index_valid;
  logic       write_req;

  assign group       = addr[11:8];
  assign index       = addr[7:2];
  assign index_valid = (32'(index) < NUM_AXC);
  assign write_req   = req && write;

  axc_index_t table_index;

  assign table_index = axc_index_t'(index);

  logic write_window;
  logic write_drops_late;
  logic write_drops_early;
  logic write_length_errors;
  logic write_overruns;
  logic write_trims;
  logic write_map;
  logic write_offset;
  logic write_depth;
  logic write_drops;

  assign write_window        = write_req && (addr == 12'h000);
  assign write_drops_late    = write_req && (addr == 12'h004);
  assign write_drops_early   = write_req && (addr == 12'h008);
  assign write_length_errors = write_req && (addr == 12'h00C);
  assign write_overruns      = write_req && (addr == 12'h010);
  assign write_trims         = write_req && (addr == 12'h014);
  assign write_map           = write_req && (group == 4'h1) && (addr[1:0] == 2'd0) && index_valid && !map_lock;
  assign write_offset        = write_req && (group == 4'h2) && (addr[1:0] == 2'd0) && index_valid;
  assign write_depth         = write_req && (group == 4'h3) && (addr[1:0] == 2'd0) && index_valid;
  assign write_drops         = write_req && (group == 4'h4) && (addr[1:0] == 2'd0) && index_valid;

  // window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_win_lo <= 8'd3;
      cfg_win_hi <= 8'd50;
    end else if (write_window) begin
      cfg_win_lo <= wdata[7:0];
      cfg_win_hi <= wdata[15:8];
    end
  end

  // mapping table
  logic [8:0] map_start [NUM_AXC];
  logic [5:0] map_width [NUM_AXC];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_AXC; c++) begin
        map_start[c] <= 9'd0;
        map_width[c] <= 6'd0;
      end
    end else if (write_map) begin
      map_start[table_index] <= wdata[8:0];
      map_width[table_index] <= wdata[21:16];
    end
  end

  for (genvar c = 0; c < NUM_AXC; c++) begin : g_map_out
    assign cfg_start[9*c +: 9] = map_start[c];
    assign cfg_width[6*c +: 6] = map_width[c];
  end

  // derive the region and ring bases one container a cycle after a table write
  logic       base_walk;
  axc_index_t base_index;
  logic       base_step;
  axc_index_t base_step_index;
  logic [5:0] base_step_width;
  logic [8:0] word_sum;
  logic [14:0] bit_sum;
  logic [8:0]  rx_base [NUM_AXC];
  logic [14:0] jb_base [NUM_AXC];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_walk  <= 1'b0;
      base_index <= '0;
      base_step  <= 1'b0;
    end else begin
      base_step <= base_walk && !write_map;
      if (write_map) begin
        base_walk  <= 1'b1;
        base_index <= '0;
      end else if (base_walk) begin
        base_index <= base_index + 1'b1;
        if (base_index == axc_index_t'(NUM_AXC-1)) begin
          base_walk <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    base_step_index <= base_index;
    base_step_width <= map_width[base_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= 9'd0;
      bit_sum  <= 15'd0;
      for (int c = 0; c < NUM_AXC; c++) begin
        rx_base[c] <= 9'd0;
        jb_base[c] <= 15'd0;
      end
    end else if (write_map) begin
      word_sum <= 9'd0;
      bit_sum  <= 15'd0;
    end else if (base_step) begin
      rx_base[base_step_index] <= word_sum;
      jb_base[base_step_index] <= bit_sum;
      word_sum <= word_sum + 9'(base_step_width);
      bit_sum  <= bit_sum + {3'd0, base_step_width, 6'd0} + {7'd0, base_step_width, 2'd0};
    end
  end

  assign cfg_busy = base_walk || base_step;

  for (genvar c = 0; c < NUM_AXC; c++) begin : g_base_out
    assign cfg_rx_base[9*c +: 9]  = rx_base[c];
    assign cfg_jb_base[15*c +: 15] = jb_base[c];
  end

  // playout offsets, a register write wins over a trim
  logic [7:0] offset_value [NUM_AXC];
  logic [7:0] offset_written;

  always_comb begin
    if ($signed(wdata[7:0]) > 8'sd31) begin
      offset_written = 8'd31;
    end else if ($signed(wdata[7:0]) < -8'sd32) begin
      offset_written = 8'hE0;
    end else begin
      offset_written = wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_AXC; c++) begin
        offset_value[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < NUM_AXC; c++) begin
        if (write_offset && (index == 6'(c))) begin
          offset_value[c] <= offset_written;
        end else if (trim_valid && (trim_axc == 4'(c))) begin
          if (trim_up && ($signed(offset_value[c]) < 8'sd31)) begin
            offset_value[c] <= offset_value[c] + 8'd1;
          end else if (!trim_up && ($signed(offset_value[c]) > -8'sd32)) begin
            offset_value[c] <= offset_value[c] - 8'd1;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_AXC; c++) begin : g_offset_out
    assign offset[8*c +: 8] = offset_value[c];
  end

  // depth loop targets
  logic [6:0] depth_target [NUM_AXC];
  // Keep the loop flags packed: readers number an unpacked array with a reset in opposite orders
  logic [NUM_AXC-1:0] depth_loop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_AXC; c++) begin
        depth_target[c] <= 7'd0;
        depth_loop[c]   <= 1'b0;
      end
    end else if (write_depth) begin
      depth_target[table_index] <= wdata[6:0];
      depth_loop[table_index]   <= wdata[8];
    end
  end

  for (genvar c = 0; c < NUM_AXC; c++) begin : g_depth_out
    assign cfg_target[7*c +: 7] = depth_target[c];
    assign cfg_loop_en[c]       = depth_loop[c];
  end

  // event counters, saturating, cleared by a write
  logic [31:0] drops_late;
  logic [31:0] drops_early;
  logic [31:0] length_errors;
  logic [31:0] overruns;
  logic [31:0] trims;
  logic [31:0] drops [NUM_AXC];

  function automatic logic [31:0] count_event(logic [31:0] value, logic clear, logic event_in);
    if (clear) begin
      return 32'd0;
    end else if (event_in && (value != 32'hFFFF_FFFF)) begin
      return value + 32'd1;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_late    <= 32'd0;
      drops_early   <= 32'd0;
      length_errors <= 32'd0;
      overruns      <= 32'd0;
      trims         <= 32'd0;
    end else begin
      drops_late    <= count_event(drops_late, write_drops_late, ev_drop_late);
      drops_early   <= count_event(drops_early, write_drops_early, ev_drop_early);
      length_errors <= count_event(length_errors, write_length_errors, ev_len_err);
      overruns      <= count_event(overruns, write_overruns, ev_ul_overrun);
      trims         <= count_event(trims, write_trims, ev_trim);
    end
  end

  // share one incrementer between the container drop counters, one drop a cycle at most
  // The selected counter is registered first to keep the wide mux and the incrementer in
  // separate cycles. A drop of the same container in the next cycle takes the bypass, and a
  // drop in the cycle of a clearing write is dropped with the count. Container numbers from
  // NUM_AXC to 15 have no counter, and their drops count only in the lane totals.
  logic        drop_mapped;
  logic        drop_event;
  axc_index_t  drop_index;
  logic        drop_cleared;
  logic        drop_pending;
  axc_index_t  drop_pending_index;
  logic [31:0] drop_pending_value;
  logic [31:0] drop_counted;
  logic [31:0] drop_selected;

  assign drop_mapped   = (32'(ev_drop_axc) < NUM_AXC);
  assign drop_event    = (ev_drop_late || ev_drop_early) && drop_mapped;
  assign drop_index    = axc_index_t'(ev_drop_axc);
  assign drop_cleared  = write_drops && (table_index == drop_index);
  assign drop_counted  = count_event(drop_pending_value, 1'b0, 1'b1);
  assign drop_selected = (drop_pending && (drop_pending_index == drop_index)) ? drop_counted : drops[drop_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_event && !drop_cleared;
    end
  end

  always_ff @(posedge clk) begin
    drop_pending_index <= drop_index;
    drop_pending_value <= drop_selected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_AXC; c++) begin
        drops[c] <= 32'd0;
      end
    end else begin
      for (int c = 0; c < NUM_AXC; c++) begin
        if (write_drops && (table_index == axc_index_t'(c))) begin
          drops[c] <= 32'd0;
        end else if (drop_pending && (drop_pending_index == axc_index_t'(c))) begin
          drops[c] <= drop_counted;
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (addr[1:0] == 2'd0) begin
      case (group)
        4'h0: begin
          case (addr[7:2])
            6'd0: read_value = {16'd0, cfg_win_hi, cfg_win_lo};
            6'd1: read_value = drops_late;
            6'd2: read_value = drops_early;
            6'd3: read_value = length_errors;
            6'd4: read_value = overruns;
            6'd5: read_value = trims;
            default: read_value = 32'd0;
          endcase
        end
        4'h1: if (index_valid) read_value = {10'd0, map_width[table_index], 7'd0, map_start[table_index]};
        4'h2: if (index_valid) read_value = {24'd0, offset_value[table_index]};
        4'h3: if (index_valid) read_value = {9'd0, depth[7*table_index +: 7], 7'd0, depth_loop[table_index], 1'b0, depth_target[table_index]};
        4'h4: if (index_valid) read_value = drops[table_index];
        default: read_value = 32'd0;
      endcase
    end
  end

  // answer every request one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      rdata <= write ? 32'd0 : read_value;
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // a write and a trim of one offset never both apply
  property offset_write_wins;
    @(posedge clk) disable iff (!rst_n) $past(1'b1) |->
      write_offset |=> (offset_value[$past(table_index)] == $past(offset_written));
  endproperty
  assert property (offset_write_wins);

endmodule
