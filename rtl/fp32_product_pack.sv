// ============================================================================
// fp32_product_pack.sv : BF16 product fields packed as FP32
// ============================================================================

module fp32_product_pack (
  input  logic        sign,
  input  logic        nan,
  input  logic        infinity,
  input  logic        zero,
  input  logic [9:0]  exponent_sum,
  input  logic [15:0] significand,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Biased result exponent plus 127, 2 to 509
  logic [9:0]  exponent_raw;
  logic        overflow;
  logic        underflow;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign exponent_raw = exponent_sum + {9'd0, significand[15]};
  assign overflow     = exponent_raw >= 10'd382;
  assign underflow    = exponent_raw <= 10'd127;
  assign exponent     = exponent_raw[7:0] + 8'd129;
  assign fraction     = significand[15] ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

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
