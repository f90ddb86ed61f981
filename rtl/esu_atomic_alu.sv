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

  // ------------------------------------------------------------ arithmetic
  assign sum           = old_value + operand;
  assign signed_less   = $signed(old_value) < $signed(operand);
  assign unsigned_less = old_value < operand;
  assign equal         = old_value == compare;

  // ------------------------------------------------------------ result select
  always_comb begin
    case (op)
      OP_ADD:  new_value = sum;
      OP_CLR:  new_value = old_value & ~operand;
      OP_SET:  new_value = old_value | operand;
      OP_SWAP: new_value = operand;
      OP_CMP:  new_value = equal ? operand : old_value;
      OP_SMAX: new_value = signed_less ? operand : old_value;
      OP_SMIN: new_value = signed_less ? old_value : operand;
      OP_UMAX: new_value = unsigned_less ? operand : old_value;
      OP_UMIN: new_value = unsigned_less ? old_value : operand;
      default: new_value = old_value;
    endcase
  end

endmodule
