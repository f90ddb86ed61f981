// ----------------------------------------------------------------------------
// esu_request_queue.sv  Bank input queue with credit return
// ----------------------------------------------------------------------------

module esu_request_queue #(
  parameter int WIDTH  = 8,
  parameter int LATE_W = 8,
  parameter int FLAG_W = 2,
  parameter int DEPTH  = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic [LATE_W-1:0]          push_late,
  input  logic [FLAG_W-1:0]          push_flags,
  input  logic                       pop,
  output logic                       available,
  output logic [WIDTH-1:0]           read_data,
  output logic [FLAG_W-1:0]          head_flags,
  output logic [$clog2(DEPTH)-1:0]   head_index,
  input  logic [$clog2(DEPTH)-1:0]   late_index,
  output logic [LATE_W-1:0]          late_data,
  output logic                       credit
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [LATE_W-1:0]    late_entries [DEPTH];
  logic [FLAG_W-1:0]    flags [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] flag_head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0]   count;

  // ------------------------------------------------------------ pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      flag_head <= '0;
      tail      <= '0;
      count     <= '0;
      credit    <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + POINTER_W'(1);
      end
      if (pop) begin
        head      <= head + POINTER_W'(1);
        flag_head <= flag_head + POINTER_W'(1);
      end
      count  <= count + COUNT_W'(push) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  // ------------------------------------------------------------ storage
  // The flags that decide admission are read through a copy of the head
  // pointer, away from the fan-out of the wide read.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail]      <= push_data;
      late_entries[tail] <= push_late;
      flags[tail]        <= push_flags;
    end
  end

  assign available  = count != '0;
  assign read_data  = entries[head];
  assign head_flags = flags[flag_head];
  assign head_index = head;

  // A place is read here up to the cycle after its pop. The sender reuses it
  // no earlier, because the credit of the pop is a registered pulse and the
  // sender's valid is a register too.
  assign late_data = late_entries[late_index];

endmodule
