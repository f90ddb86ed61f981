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
  logic [1:0]       count_next;
  logic             full;

  assign count_next = count + 2'(push) - 2'(pop);

  // ------------------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
      full  <= 1'b0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      count <= count_next;
      full  <= count_next == 2'd2;
    end
  end

  // ------------------------------------------------------------ storage
  // The free place at the tail is loaded on every cycle, so the push stays
  // out of the wide enable.
  always_ff @(posedge clk) begin
    if (!full) begin
      entries[tail] <= push_data;
    end
  end

  assign head_data = entries[head];

endmodule
