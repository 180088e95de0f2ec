// Reference model of the destination rows and the six operations
`timescale 1ns/1ps
package louver_model_pkg;

  localparam int ROWS_PER_BANK = 2048;
  localparam int LANES = 8;

  localparam bit [2:0] OP_INT_ADD = 3'd0;
  localparam bit [2:0] OP_INT_MIN = 3'd1;
  localparam bit [2:0] OP_INT_MAX = 3'd2;
  localparam bit [2:0] OP_FP_ADD = 3'd3;
  localparam bit [2:0] OP_FP_MIN = 3'd4;
  localparam bit [2:0] OP_FP_MAX = 3'd5;

  localparam bit [31:0] FP_QNAN = 32'h7FC0_0000;

  class louver_model;
    int num_banks;
    bit [2:0] op;
    bit [31:0] dest[];
    bit touched[];
    int unsigned dropped;

    function new(int banks);
      num_banks = banks;
      op = OP_INT_ADD;
      dest = new[banks * ROWS_PER_BANK];
      touched = new[banks * ROWS_PER_BANK];
      foreach (dest[i]) begin
        dest[i] = 32'h0;
        touched[i] = 1'b0;
      end
      dropped = 0;
    endfunction

    function int unsigned row_limit();
      return num_banks * ROWS_PER_BANK;
    endfunction

    // Global row of lane b at local row k
    function int unsigned global_row(int local_row, int bank);
      return local_row * num_banks + bank;
    endfunction

    // Total-order key
    static function bit [31:0] order_key(bit [31:0] x);
      if (x[31])
        return ~x;
      return x ^ 32'h8000_0000;
    endfunction

    static function bit is_nan(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function bit is_inf(bit [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    // Binary32 to double, subnormals taken as zero of the same sign
    static function real to_real(bit [31:0] x);
      bit [63:0] bits;
      bits = '0;
      bits[63] = x[31];
      if (x[30:23] != 0) begin
        bits[62:52] = 11'(x[30:23]) - 11'd127 + 11'd1023;
        bits[51:29] = x[22:0];
      end
      return $bitstoreal(bits);
    endfunction

    // Double to binary32, round to nearest even, tiny results flushed
    // The double sum of two binary32 values is rounded once more here; double has more than
    // 2*24+2 bits of precision, so that double rounding gives the correctly rounded sum.
    static function bit [31:0] from_real(real r);
      bit [63:0] bits;
      bit sign;
      int exponent;
      bit [52:0] mant;
      bit [24:0] kept;
      bit guard;
      bit sticky;
      bits = $realtobits(r);
      sign = bits[63];
      if (bits[62:0] == 0)
        return {sign, 31'h0};
      exponent = int'(bits[62:52]) - 1023;
      mant = {1'b1, bits[51:0]};
      kept = {1'b0, mant[52:29]};
      guard = mant[28];
      sticky = mant[27:0] != 0;
      if (guard && (sticky || kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
      if (exponent < -126)
        return {sign, 31'h0};
      if (exponent > 127)
        return {sign, 8'hFF, 23'h0};
      return {sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    static function bit [31:0] fp_add(bit [31:0] a, bit [31:0] b);
      if (is_nan(a) || is_nan(b))
        return FP_QNAN;
      if (is_inf(a) && is_inf(b))
        return (a[31] == b[31]) ? a : FP_QNAN;
      if (is_inf(a))
        return a;
      if (is_inf(b))
        return b;
      return from_real(to_real(a) + to_real(b));
    endfunction

    static function bit [31:0] apply_op(bit [2:0] code, bit [31:0] d, bit [31:0] v);
      case (code)
        OP_INT_ADD: return d + v;
        OP_INT_MIN: return ($signed(v) < $signed(d)) ? v : d;
        OP_INT_MAX: return ($signed(v) > $signed(d)) ? v : d;
        OP_FP_ADD: return fp_add(d, v);
        OP_FP_MIN: return (order_key(v) < order_key(d)) ? v : d;
        OP_FP_MAX: return (order_key(v) > order_key(d)) ? v : d;
        default: return d;
      endcase
    endfunction

    // Updates in the order given; rows out of range are counted
    function void update(bit [31:0] row, bit [31:0] value);
      if (row >= row_limit()) begin
        dropped++;
        return;
      end
      dest[row] = apply_op(op, dest[row], value);
      touched[row] = 1'b1;
    endfunction

    function void load_beat(int local_row, bit [255:0] data);
      for (int b = 0; b < num_banks; b++) begin
        dest[global_row(local_row, b)] = data[32*b +: 32];
        touched[global_row(local_row, b)] = 1'b1;
      end
    endfunction

    function bit [255:0] drain_beat(int local_row);
      bit [255:0] data;
      data = '0;
      for (int b = 0; b < num_banks; b++)
        data[32*b +: 32] = dest[global_row(local_row, b)];
      return data;
    endfunction
  endclass

endpackage
