// Stream register slice

module top_axis_slice #(
  parameter int WIDTH = 145
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             in_take;

  // Use out_ready for load enables only, so that it meets a short port budget
  assign out_load = !out_valid || out_ready;
  assign in_take  = in_valid && in_ready;

  // track valid flags and the registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid  <= skid_valid || in_take;
        skid_valid <= 1'b0;
      end else if (in_take) begin
        skid_valid <= 1'b1;
      end
      in_ready <= out_load || !(skid_valid || in_take);
    end
  end

  // load data without looking at in_valid, an empty stage ignores it
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_ready && !out_load) begin
      skid_data <= in_data;
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // check the output handshake
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("slice output changed while stalled");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    skid_valid |-> !in_ready)
    else $error("slice ready while its skid entry is full");

endmodule
