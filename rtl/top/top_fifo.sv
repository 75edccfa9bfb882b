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
  // Checks wait one edge after reset because $past reads 0 before the first edge,
  // so a power-up state is never judged
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    push |-> (count != COUNT_BITS'(DEPTH)) || pop)
    else $error("push into a full FIFO");

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    pop |-> head_valid)
    else $error("pop from an empty FIFO");

endmodule
