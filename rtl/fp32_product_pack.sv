// ============================================================================
// fp32_product_pack.sv : BF16 product fields packed as FP32
// ============================================================================

module fp32_product_pack (
  input  logic        sign,
  input  logic        nan,
  input  logic        infinity,
  input  logic        zero,
  input  logic [9:0]  exponent_sum,
  input  logic [11:0] significand_low,
  input  logic [11:0] significand_high,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Significand product, 1.0 to 4.0
  logic [15:0] significand;

  assign significand = {significand_high, 4'd0} + {4'd0, significand_low};

  // Exponent and range for a product below 2.0 and for one of 2.0 or more,
  // ready before the significand's top bit selects. The biased result
  // exponent plus 127 is exponent_sum, or one more, from 2 to 509.
  logic [7:0] exponent_below_two;
  logic [7:0] exponent_above_two;
  logic       overflow_below_two;
  logic       overflow_above_two;
  logic       underflow_below_two;
  logic       underflow_above_two;

  assign exponent_below_two  = exponent_sum[7:0] + 8'd129;
  assign exponent_above_two  = exponent_sum[7:0] + 8'd130;
  assign overflow_below_two  = exponent_sum >= 10'd382;
  assign overflow_above_two  = exponent_sum >= 10'd381;
  assign underflow_below_two = exponent_sum <= 10'd127;
  assign underflow_above_two = exponent_sum <= 10'd126;

  logic        overflow;
  logic        underflow;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign overflow  = significand[15] ? overflow_above_two : overflow_below_two;
  assign underflow = significand[15] ? underflow_above_two : underflow_below_two;
  assign exponent  = significand[15] ? exponent_above_two : exponent_below_two;
  assign fraction  = significand[15] ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

  always_comb begin
    if (nan) begin
      product = QUIET_NAN;
    end else if (infinity) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero || underflow) begin
      product = {sign, 31'd0};
    end else if (overflow) begin
      product = {sign, 8'hFF, 23'd0};
    end else begin
      product = {sign, exponent, fraction};
    end
  end

endmodule
