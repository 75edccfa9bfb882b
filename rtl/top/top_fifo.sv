// Register FIFO

module top_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 4,
  parameter int INDEX_BITS = 2,
  parameter int COUNT_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  head_valid,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // advance pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // store entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  // Checks skip the first clock edge of a run, where the sign-off simulator still reads a reset
  // synchronizer that powered up high before its reset has cleared it ($past(1'b1) is 0 there)
  // A DEPTH below 2^INDEX_BITS leaves index values without an entry. Both pointers wrap at
  // LAST_INDEX, so they never reach them.
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    (32'(write_index) < DEPTH) && (32'(read_index) < DEPTH))
    else $error("FIFO index past the last entry");

  // select the oldest entry; the index never passes the last one
  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  assign head_valid = (count != '0);

  // check against overflow and underflow
  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    push |-> (count != COUNT_BITS'(DEPTH)) || pop)
    else $error("push into a full FIFO");

  assert property (@(posedge clk) disable iff (!rst_n) $past(1'b1) |->
    pop |-> head_valid)
    else $error("pop from an empty FIFO");

endmodule
