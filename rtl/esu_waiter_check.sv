// ----------------------------------------------------------------------------
// esu_waiter_check.sv  Wake condition of a signal against its threshold
// ----------------------------------------------------------------------------

module esu_waiter_check
  import esu_pkg::*;
(
  input  logic [2:0]  condition,
  input  logic [63:0] value,
  input  logic [63:0] threshold,
  output logic        met
);

  logic equal;
  logic unsigned_less;
  logic signed_less;

  assign equal         = value == threshold;
  assign unsigned_less = value < threshold;
  assign signed_less   = $signed(value) < $signed(threshold);

  always_comb begin
    case (condition)
      COND_EQ:  met = equal;
      COND_NE:  met = ~equal;
      COND_UGE: met = ~unsigned_less;
      COND_ULT: met = unsigned_less;
      COND_SGE: met = ~signed_less;
      COND_SLT: met = signed_less;
      default:  met = 1'b1;
    endcase
  end

endmodule
