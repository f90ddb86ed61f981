// ----------------------------------------------------------------------------
// esu_wake_queue.sv  Bank wake queue with credit-paced output register
// ----------------------------------------------------------------------------

module esu_wake_queue #(
  parameter int WIDTH = 58,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic                       credit,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [1:0]           credits;
  logic                 send;
  logic [COUNT_W-1:0]   count_next;
  logic                 empty;
  logic                 full;
  logic                 room;
  logic [COUNT_W-1:0]   count_push;
  logic [COUNT_W-1:0]   count_idle;
  logic [1:0]           credits_push;
  logic [1:0]           credits_idle;

  // A wake that finds the queue empty goes straight to the output register, so
  // it leaves at the edge that decides it.
  //
  // push is decided late in the write-back stage, by the waiter check, so
  // every next value is formed for both cases from registers alone and push
  // only selects between them at the end.
  assign room         = credits != 2'd0;
  assign send         = !empty && room;
  assign count_idle   = count - COUNT_W'(send);
  assign count_push   = count + COUNT_W'(!(empty && room)) - COUNT_W'(send);
  assign count_next   = push ? count_push : count_idle;
  assign credits_idle = credits + 2'(credit) - 2'(send);
  assign credits_push = credits + 2'(credit) - 2'(send | (empty && room));

  // ------------------------------------------------------------ pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
      credits   <= 2'd2;
      out_valid <= 1'b0;
    end else begin
      if (push && !(empty && room)) begin
        tail <= (tail == POINTER_W'(DEPTH - 1)) ? '0 : tail + POINTER_W'(1);
      end
      if (send) begin
        head <= (head == POINTER_W'(DEPTH - 1)) ? '0 : head + POINTER_W'(1);
      end
      count     <= count_next;
      empty     <= push ? (count_push == '0) : (count_idle == '0);
      full      <= push ? (count_push == COUNT_W'(DEPTH)) : (count_idle == COUNT_W'(DEPTH));
      credits   <= push ? credits_push : credits_idle;
      out_valid <= send | (push && empty && room);
    end
  end

  // ------------------------------------------------------------ storage
  // The free place at the tail and the output register are loaded on every
  // cycle, not only on a push, to keep the late push out of their enables.
  // out_data is read only with out_valid. empty and full are decoded from the
  // next count, so the wide selects start at a register.
  always_ff @(posedge clk) begin
    if (!full) begin
      entries[tail] <= push_data;
    end
    out_data <= empty ? push_data : entries[head];
  end

endmodule
