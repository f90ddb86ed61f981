// ----------------------------------------------------------------------------
// esu_round_robin.sv  Round-robin arbiter with registered priority
// ----------------------------------------------------------------------------

module esu_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // ------------------------------------------------------------ priority
  // Bits above the last grant win first, then the lowest request wraps.
  logic [WIDTH-1:0] priority_q;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] request_below;

  assign upper = request & priority_q;

  // Requests below each bit, as OR prefixes
  always_comb begin
    logic upper_seen;
    logic request_seen;
    upper_seen   = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_below[i]   = upper_seen;
      request_below[i] = request_seen;
      upper_seen       = upper_seen | upper[i];
      request_seen     = request_seen | request[i];
    end
  end

  assign grant = (|upper) ? (upper & ~upper_below) : (request & ~request_below);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '1;
    end else if (advance) begin
      priority_q <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
