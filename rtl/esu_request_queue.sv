// ----------------------------------------------------------------------------
// esu_request_queue.sv  Bank input queue with look-ahead read and credits
// ----------------------------------------------------------------------------

module esu_request_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             offset,
  output logic             available,
  output logic [WIDTH-1:0] read_data,
  output logic             credit
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] read_index;
  logic [COUNT_W-1:0]   count;

  // ------------------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      count  <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + POINTER_W'(1);
      end
      if (pop) begin
        head <= head + POINTER_W'(1);
      end
      count  <= count + COUNT_W'(push) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  // ------------------------------------------------------------ storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_data;
    end
  end

  // The entry behind the head is offered while the head is still in the tag stage.
  assign read_index = head + POINTER_W'(offset);
  assign available  = count > COUNT_W'(offset);
  assign read_data  = entries[read_index];

endmodule
