// ----------------------------------------------------------------------------
// esu_atomic_alu.sv  64-bit atomic operation on one signal
// ----------------------------------------------------------------------------

module esu_atomic_alu
  import esu_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] new_value
);

  logic [63:0] sum;
  logic        signed_less;
  logic        unsigned_less;
  logic        equal;
  logic        take_operand;
  logic [63:0] computed;

  // ------------------------------------------------------------ arithmetic
  // Both orderings come from one unsigned compare. With the signs different,
  // the negative value is the smaller.
  assign sum           = old_value + operand;
  assign unsigned_less = old_value < operand;
  assign signed_less   = (old_value[63] != operand[63]) ? old_value[63] : unsigned_less;
  assign equal         = old_value == compare;

  // ------------------------------------------------------------ result select
  // The operations that pick one of two values share the last select.
  always_comb begin
    case (op)
      OP_SWAP: take_operand = 1'b1;
      OP_CMP:  take_operand = equal;
      OP_SMAX: take_operand = signed_less;
      OP_SMIN: take_operand = !signed_less;
      OP_UMAX: take_operand = unsigned_less;
      OP_UMIN: take_operand = !unsigned_less;
      default: take_operand = 1'b0;
    endcase
    case (op)
      OP_ADD:  computed = sum;
      OP_CLR:  computed = old_value & ~operand;
      OP_SET:  computed = old_value | operand;
      default: computed = old_value;
    endcase
  end

  assign new_value = take_operand ? operand : computed;

endmodule
