// ----------------------------------------------------------------------------
// esu_victim_select.sv  Round-robin victim way for a miss
// ----------------------------------------------------------------------------

module esu_victim_select (
  input  logic [1:0] pointer,
  input  logic [3:0] waiters,
  input  logic [3:0] excluded,
  output logic       found,
  output logic [1:0] way,
  output logic       spurious
);

  logic [3:0] candidate;
  logic [1:0] slot;
  logic       any_candidate;
  logic [1:0] first_way;

  assign candidate = ~waiters & ~excluded;

  // ------------------------------------------------------------ first candidate from the pointer
  always_comb begin
    any_candidate = 1'b0;
    first_way     = pointer;
    for (int i = 3; i >= 0; i--) begin
      slot = pointer + 2'(i);
      if (candidate[slot]) begin
        any_candidate = 1'b1;
        first_way     = slot;
      end
    end
  end

  // ------------------------------------------------------------ all ways waited on
  // The way at the pointer is the oldest fill, so its waiters get the spurious wake.
  assign spurious = ~any_candidate & (&waiters) & ~excluded[pointer];
  assign found    = any_candidate | spurious;
  assign way      = any_candidate ? first_way : pointer;

endmodule
