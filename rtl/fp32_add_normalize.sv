// ============================================================================
// fp32_add_normalize.sv : FP32 add second stage, normalize and round
// ============================================================================

module fp32_add_normalize (
  input  logic        special_nan,
  input  logic        special_infinity,
  input  logic        special_sign,
  input  logic        near_path,
  input  logic        equal_exponents,
  input  logic        addend_one_above,
  input  logic        augend_sign,
  input  logic        addend_sign,
  input  logic        large_sign,
  input  logic        subtract,
  input  logic [7:0]  exponent,
  input  logic [23:0] large_significand,
  input  logic [26:0] small_operand,
  input  logic [25:0] near_augend_first,
  input  logic [24:0] near_addend_first,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Exponent candidates and their range checks, ready long before the
  // significand
  logic [7:0] exponent_below;
  logic [7:0] exponent_above;
  logic [7:0] exponent_above_two;
  logic       below_underflows;
  logic       same_underflows;
  logic       same_overflows;
  logic       above_overflows;
  logic       above_two_overflows;

  assign exponent_below      = exponent - 8'd1;
  assign exponent_above      = exponent + 8'd1;
  assign exponent_above_two  = exponent + 8'd2;
  assign below_underflows    = exponent <= 8'd1;
  assign same_underflows     = exponent == 8'd0;
  assign same_overflows      = exponent == 8'd255;
  assign above_overflows     = exponent >= 8'd254;
  assign above_two_overflows = exponent >= 8'd253;

  // Far path: at most one place of normalization either way. The small
  // operand arrives inverted for a subtraction, which adds the carry in.
  logic [27:0] far_raw;
  logic [23:0] far_significand;
  logic        far_guard;
  logic        far_sticky;
  logic [7:0]  far_exponent;
  logic [7:0]  far_exponent_carry;
  logic        far_underflow_plain;
  logic        far_overflow_plain;
  logic        far_overflow_carry;

  assign far_raw = {1'b0, large_significand, 3'd0} + {subtract, small_operand} + {27'd0, subtract};

  always_comb begin
    if (far_raw[27]) begin
      far_significand     = far_raw[27:4];
      far_guard           = far_raw[3];
      far_sticky          = far_raw[2:0] != 3'd0;
      far_exponent        = exponent_above;
      far_exponent_carry  = exponent_above_two;
      far_underflow_plain = 1'b0;
      far_overflow_plain  = above_overflows;
      far_overflow_carry  = above_two_overflows;
    end else if (far_raw[26]) begin
      far_significand     = far_raw[26:3];
      far_guard           = far_raw[2];
      far_sticky          = far_raw[1:0] != 2'd0;
      far_exponent        = exponent;
      far_exponent_carry  = exponent_above;
      far_underflow_plain = same_underflows;
      far_overflow_plain  = same_overflows;
      far_overflow_carry  = above_overflows;
    end else begin
      far_significand     = far_raw[25:2];
      far_guard           = far_raw[1];
      far_sticky          = far_raw[0];
      far_exponent        = exponent_below;
      far_exponent_carry  = exponent;
      far_underflow_plain = below_underflows;
      far_overflow_plain  = 1'b0;
      far_overflow_carry  = same_overflows;
    end
  end

  // A rounding carry out of the significand leaves a zero fraction, so only
  // the exponent needs the carry. A carry also lifts the result out of the
  // underflow range.
  logic        far_round_up;
  logic        far_carry;
  logic [22:0] far_fraction;
  logic [7:0]  far_final_exponent;
  logic        far_underflow;
  logic        far_overflow;

  assign far_round_up       = far_guard & (far_sticky | far_significand[0]);
  assign far_carry          = far_round_up & (&far_significand);
  assign far_fraction       = far_significand[22:0] + {22'd0, far_round_up};
  assign far_final_exponent = far_carry ? far_exponent_carry : far_exponent;
  assign far_underflow      = far_underflow_plain & ~far_carry;
  assign far_overflow       = far_carry ? far_overflow_carry : far_overflow_plain;

  // Near path: exact unless no shift is needed, where one guard bit and
  // no sticky bit remain
  logic        addend_first;
  logic [24:0] near_difference;
  logic        near_sign;

  assign addend_first    = addend_one_above || (equal_exponents && near_augend_first[25]);
  assign near_difference = addend_first ? near_addend_first : near_augend_first[24:0];
  assign near_sign       = addend_first ? addend_sign : augend_sign;

  logic [4:0]  leading_zeros;
  logic [22:0] near_shifted;
  logic [22:0] near_kept;
  logic [22:0] near_fraction;
  logic [7:0]  near_final_exponent;
  logic        near_underflow;

  always_comb begin
    leading_zeros = 5'd25;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (near_difference[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign near_shifted        = 23'((near_difference << leading_zeros) >> 1);
  assign near_kept           = near_difference[23:1] + {22'd0, near_difference[0] & near_difference[1]};
  assign near_fraction       = near_difference[24] ? near_kept : near_shifted;
  assign near_final_exponent = exponent - {3'd0, leading_zeros};
  assign near_underflow      = {3'd0, leading_zeros} >= exponent;

  // Result select
  logic [22:0] final_fraction;
  logic [7:0]  final_exponent;
  logic        result_sign;
  logic        cancelled;
  logic        underflow;
  logic        overflow;

  assign final_fraction = near_path ? near_fraction : far_fraction;
  assign final_exponent = near_path ? near_final_exponent : far_final_exponent;
  assign result_sign    = near_path ? near_sign : large_sign;
  assign cancelled      = near_path && near_difference == 25'd0;
  assign underflow      = near_path ? near_underflow : far_underflow;
  assign overflow       = !near_path && far_overflow;

  always_comb begin
    if (special_nan) begin
      sum = QUIET_NAN;
    end else if (special_infinity) begin
      sum = {special_sign, 8'hFF, 23'd0};
    end else if (cancelled) begin
      sum = 32'd0;
    end else if (underflow) begin
      sum = {result_sign, 31'd0};
    end else if (overflow) begin
      sum = {result_sign, 8'hFF, 23'd0};
    end else begin
      sum = {result_sign, final_exponent, final_fraction};
    end
  end

endmodule
