// ----------------------------------------------------------------------------
// esu_line_queue.sv  Two-line queue toward the shared line bus
// ----------------------------------------------------------------------------

module esu_line_queue #(
  parameter int WIDTH = 571
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entries [2];
  logic             head;
  logic             tail;

  // ------------------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // ------------------------------------------------------------ storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_data;
    end
  end

  assign head_data = entries[head];

endmodule
