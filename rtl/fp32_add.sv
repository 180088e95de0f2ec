// Two-stage FP32 adder, round to nearest even, subnormals flushed to zero
//
// The first stage orders the operands by exponent and aligns the smaller one
// with guard, round and sticky bits (far path). For an effective subtraction with
// exponents at most one apart it also subtracts the mantissas exactly (near path),
// since only that case can cancel more than one leading bit. The stage register
// sits between the halves, and the second stage adds, normalizes and rounds the
// far path, normalizes the near path and applies the NaN, infinity and zero rules.
module fp32_add (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Operand fields
  logic sign_a;
  logic sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign nan_a = (exp_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hFF) && (b[22:0] != 23'd0);
  assign inf_a = (exp_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hFF) && (b[22:0] == 23'd0);
  assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // Order by exponent
  logic [8:0] exp_diff_ab;
  logic [7:0] exp_diff_ba;
  logic a_first;
  logic [7:0] shift;
  logic subtract;
  logic sign_large;
  logic [7:0] exp_large;
  logic [23:0] mant_large;
  logic [23:0] mant_small;

  assign exp_diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign exp_diff_ba = exp_b - exp_a;
  assign a_first = !exp_diff_ab[8];
  assign shift = a_first ? exp_diff_ab[7:0] : exp_diff_ba;
  assign subtract = sign_a ^ sign_b;
  assign sign_large = a_first ? sign_a : sign_b;
  assign exp_large = a_first ? exp_a : exp_b;
  assign mant_large = a_first ? mant_a : mant_b;
  assign mant_small = a_first ? mant_b : mant_a;

  // Far path alignment
  // Shifts of 27 or more leave only the sticky bit, so the shifter stops at 27.
  logic [4:0] shift_clamped;
  logic [53:0] shifted;
  logic [26:0] small_aligned;

  assign shift_clamped = (shift > 8'd26) ? 5'd27 : shift[4:0];
  assign shifted = {mant_small, 30'd0} >> shift_clamped;
  assign small_aligned = {shifted[53:28], shifted[27] | (|shifted[26:0])};

  // Near path subtraction
  logic [24:0] equal_diff;
  logic [23:0] equal_diff_swapped;
  logic [24:0] near_equal;
  logic [24:0] near_apart;
  logic [24:0] near_diff;
  logic near_sign;
  logic near;
  logic use_near;

  assign equal_diff = {1'b0, mant_a} - {1'b0, mant_b};
  assign equal_diff_swapped = mant_b - mant_a;
  assign near_equal = equal_diff[24] ? {equal_diff_swapped, 1'b0} : {equal_diff[23:0], 1'b0};
  assign near_apart = {mant_large, 1'b0} - {1'b0, mant_small};
  assign near_diff = shift[0] ? near_apart : near_equal;
  assign near_sign = shift[0] ? sign_large : (equal_diff[24] ? sign_b : sign_a);
  assign near = subtract && (shift[7:1] == 7'd0);
  assign use_near = near && !near_diff[24];

  // Special operands
  logic result_nan;
  logic result_inf;
  logic inf_sign;
  logic both_zero;
  logic zero_sign;

  assign result_nan = nan_a || nan_b || (inf_a && inf_b && subtract);
  assign result_inf = inf_a || inf_b;
  assign inf_sign = inf_a ? sign_a : sign_b;
  assign both_zero = zero_a && zero_b;
  assign zero_sign = sign_a && sign_b;

  // Stage register
  logic stage_clk;
  logic s_sign_large;
  logic [7:0] s_exp_large;
  logic [23:0] s_mant_large;
  logic [26:0] s_small_aligned;
  logic s_subtract;
  logic s_use_near;
  logic [23:0] s_near_diff;
  logic s_near_sign;
  logic s_nan;
  logic s_inf;
  logic s_inf_sign;
  logic s_both_zero;
  logic s_zero_sign;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(load || !reset_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!reset_n) begin
      s_sign_large <= 1'b0;
      s_exp_large <= 8'd0;
      s_mant_large <= 24'd0;
      s_small_aligned <= 27'd0;
      s_subtract <= 1'b0;
      s_use_near <= 1'b0;
      s_near_diff <= 24'd0;
      s_near_sign <= 1'b0;
      s_nan <= 1'b0;
      s_inf <= 1'b0;
      s_inf_sign <= 1'b0;
      s_both_zero <= 1'b0;
      s_zero_sign <= 1'b0;
    end else begin
      s_sign_large <= sign_large;
      s_exp_large <= exp_large;
      s_mant_large <= mant_large;
      s_small_aligned <= small_aligned;
      s_subtract <= subtract;
      s_use_near <= use_near;
      s_near_diff <= near_diff[23:0];
      s_near_sign <= near_sign;
      s_nan <= result_nan;
      s_inf <= result_inf;
      s_inf_sign <= inf_sign;
      s_both_zero <= both_zero;
      s_zero_sign <= zero_sign;
    end
  end

  // Far path add and one-place normalization
  logic [27:0] far_sum;
  logic [22:0] far_fraction;
  logic far_guard;
  logic far_sticky;
  logic [9:0] far_exp;

  assign far_sum = s_subtract ? ({1'b0, s_mant_large, 3'd0} - {1'b0, s_small_aligned})
                              : ({1'b0, s_mant_large, 3'd0} + {1'b0, s_small_aligned});

  always_comb begin
    if (far_sum[27]) begin
      far_fraction = far_sum[26:4];
      far_guard = far_sum[3];
      far_sticky = |far_sum[2:0];
      far_exp = {2'b00, s_exp_large} + 10'd1;
    end else if (far_sum[26]) begin
      far_fraction = far_sum[25:3];
      far_guard = far_sum[2];
      far_sticky = |far_sum[1:0];
      far_exp = {2'b00, s_exp_large};
    end else begin
      far_fraction = far_sum[24:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
      far_exp = {2'b00, s_exp_large} - 10'd1;
    end
  end

  // Far path rounding
  // A carry out of the fraction means the mantissa rounded up to the next power
  // of two, whose fraction is zero.
  logic round_up;
  logic [23:0] far_rounded;
  logic [9:0] far_exp_rounded;

  assign round_up = far_guard && (far_sticky || far_fraction[0]);
  assign far_rounded = {1'b0, far_fraction} + {23'd0, round_up};
  assign far_exp_rounded = far_exp + {9'd0, far_rounded[23]};

  // Near path normalization
  logic [4:0] near_zeros;
  logic [22:0] near_fraction;
  logic [9:0] near_exp;
  logic near_underflow;

  always_comb begin
    near_zeros = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (s_near_diff[i]) begin
        near_zeros = 5'(23 - i);
      end
    end
  end

  assign near_fraction = 23'(s_near_diff << near_zeros);
  // The exponent goes negative in two's complement when the result underflows
  assign near_exp = {2'b00, s_exp_large} - 10'd1 - {5'd0, near_zeros};
  assign near_underflow = near_exp[9] || (near_exp == 10'd0);

  // Result
  always_comb begin
    if (s_nan) begin
      sum = CANONICAL_NAN;
    end else if (s_inf) begin
      sum = {s_inf_sign, 8'hFF, 23'd0};
    end else if (s_both_zero) begin
      sum = {s_zero_sign, 31'd0};
    end else if (s_use_near) begin
      if (s_near_diff == 24'd0) begin
        sum = 32'd0;
      end else if (near_underflow) begin
        sum = {s_near_sign, 31'd0};
      end else begin
        sum = {s_near_sign, near_exp[7:0], near_fraction};
      end
    end else if (far_exp_rounded >= 10'd255) begin
      sum = {s_sign_large, 8'hFF, 23'd0};
    end else if (far_exp_rounded == 10'd0) begin
      sum = {s_sign_large, 31'd0};
    end else begin
      sum = {s_sign_large, far_exp_rounded[7:0], far_rounded[22:0]};
    end
  end

endmodule
