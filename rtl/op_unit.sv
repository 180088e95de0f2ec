// Single-cycle operations: INT32 add, min, max and FP32 min, max
module op_unit
  import louver_pkg::*;
(
  input  logic [2:0] op,
  input  logic [31:0] dest,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // Order keys
  // Both orders become one unsigned compare. A signed integer flips its sign bit,
  // and an FP32 pattern takes the total-order key, so -0 sorts below +0.
  logic float_order;
  logic [31:0] dest_key;
  logic [31:0] value_key;
  logic dest_lower;

  assign float_order = (op == OP_FP_MIN) || (op == OP_FP_MAX);
  assign dest_key = (float_order && dest[31]) ? ~dest : {!dest[31], dest[30:0]};
  assign value_key = (float_order && value[31]) ? ~value : {!value[31], value[30:0]};
  assign dest_lower = (dest_key < value_key);

  always_comb begin
    case (op)
      OP_INT_MIN, OP_FP_MIN: result = dest_lower ? dest : value;
      OP_INT_MAX, OP_FP_MAX: result = dest_lower ? value : dest;
      default: result = dest + value;
    endcase
  end

endmodule
