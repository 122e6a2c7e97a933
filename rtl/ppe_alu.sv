// Stage ALU

module ppe_alu
  import ppe_pkg::*;
(
  input  logic [ALU_OP_BITS-1:0] operation,
  input  logic [FIELD_BITS-1:0]  operand_a,
  input  logic [FIELD_BITS-1:0]  operand_x,
  output logic [FIELD_BITS-1:0]  result
);

  logic [FIELD_BITS-1:0] sum;
  logic [FIELD_BITS:0]   difference;
  logic                  below;
  logic                  equal;
  logic [FIELD_BITS-1:0] shifted_left;
  logic [FIELD_BITS-1:0] shifted_right;

  // arithmetic and compare
  assign sum = operand_a + operand_x;
  assign difference = {1'b0, operand_a} - {1'b0, operand_x};
  assign below = difference[FIELD_BITS];
  assign equal = (operand_a == operand_x);

  // shifts
  assign shifted_left = operand_a << operand_x[4:0];
  assign shifted_right = operand_a >> operand_x[4:0];

  // select the result
  always_comb begin
    case (operation)
      ALU_ADD: result = sum;
      ALU_SUB: result = difference[FIELD_BITS-1:0];
      ALU_AND: result = operand_a & operand_x;
      ALU_OR: result = operand_a | operand_x;
      ALU_XOR: result = operand_a ^ operand_x;
      ALU_SHL: result = shifted_left;
      ALU_SHR: result = shifted_right;
      ALU_MOVE: result = operand_x;
      ALU_MIN: result = below ? operand_a : operand_x;
      ALU_MAX: result = below ? operand_x : operand_a;
      ALU_EQ: result = {{(FIELD_BITS-1){1'b0}}, equal};
      ALU_LT: result = {{(FIELD_BITS-1){1'b0}}, below};
      default: result = operand_a;
    endcase
  end

endmodule
