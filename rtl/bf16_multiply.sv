// ============================================================================
// bf16_multiply.sv : BF16 product, partial significands and raw exponent
// ============================================================================

module bf16_multiply (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic        sign,
  output logic        nan,
  output logic        infinity,
  output logic        zero,
  output logic [9:0]  exponent_sum,
  output logic [11:0] significand_low,
  output logic [11:0] significand_high
);

  // Operand classes, subnormals taken as zero
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       infinity_a;
  logic       infinity_b;
  logic       nan_a;
  logic       nan_b;

  assign exponent_a = multiplicand[14:7];
  assign exponent_b = multiplier[14:7];
  assign zero_a     = exponent_a == 8'd0;
  assign zero_b     = exponent_b == 8'd0;
  assign infinity_a = (&exponent_a) && multiplicand[6:0] == 7'd0;
  assign infinity_b = (&exponent_b) && multiplier[6:0] == 7'd0;
  assign nan_a      = (&exponent_a) && multiplicand[6:0] != 7'd0;
  assign nan_b      = (&exponent_b) && multiplier[6:0] != 7'd0;

  assign sign     = multiplicand[15] ^ multiplier[15];
  assign nan      = nan_a || nan_b || (infinity_a && zero_b) || (infinity_b && zero_a);
  assign infinity = infinity_a || infinity_b;
  assign zero     = zero_a || zero_b;

  // Significand product as two partial products, one for each half of the
  // multiplier, so that their sum can wait for the next stage
  assign significand_low  = {1'b1, multiplicand[6:0]} * multiplier[3:0];
  assign significand_high = {1'b1, multiplicand[6:0]} * {1'b1, multiplier[6:4]};

  // Sum of the biased exponents
  assign exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b};

endmodule
