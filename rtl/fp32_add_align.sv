// ============================================================================
// fp32_add_align.sv : FP32 add first stage, compare and align
// ============================================================================

module fp32_add_align (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic        special_nan,
  output logic        special_infinity,
  output logic        special_sign,
  output logic        near_path,
  output logic        equal_exponents,
  output logic        addend_one_above,
  output logic        augend_sign,
  output logic        addend_sign,
  output logic        large_sign,
  output logic        subtract,
  output logic [7:0]  exponent,
  output logic [23:0] large_significand,
  output logic [26:0] small_operand,
  output logic [25:0] near_augend_first,
  output logic [24:0] near_addend_first
);

  // Operand fields. Neither operand is ever subnormal (products and sums
  // are flushed), so only the hidden bit looks at the exponent.
  logic [7:0]  exponent_x;
  logic [7:0]  exponent_y;
  logic [23:0] significand_x;
  logic [23:0] significand_y;

  assign augend_sign   = augend[31];
  assign addend_sign   = addend[31];
  assign exponent_x    = augend[30:23];
  assign exponent_y    = addend[30:23];
  assign significand_x = {exponent_x != 8'd0, augend[22:0]};
  assign significand_y = {exponent_y != 8'd0, addend[22:0]};

  // Infinity and NaN
  logic infinity_x;
  logic infinity_y;
  logic nan_x;
  logic nan_y;

  assign infinity_x = (&exponent_x) && augend[22:0] == 23'd0;
  assign infinity_y = (&exponent_y) && addend[22:0] == 23'd0;
  assign nan_x      = (&exponent_x) && augend[22:0] != 23'd0;
  assign nan_y      = (&exponent_y) && addend[22:0] != 23'd0;

  assign special_nan      = nan_x || nan_y || (infinity_x && infinity_y && (augend_sign != addend_sign));
  assign special_infinity = infinity_x || infinity_y;
  assign special_sign     = infinity_x ? augend_sign : addend_sign;

  // Exponent difference
  logic [8:0] difference_xy;
  logic [8:0] difference_yx;
  logic       x_larger;
  logic [7:0] shift;

  assign difference_xy = {1'b0, exponent_x} - {1'b0, exponent_y};
  assign difference_yx = {1'b0, exponent_y} - {1'b0, exponent_x};
  assign x_larger      = !difference_xy[8];
  assign shift         = x_larger ? difference_xy[7:0] : difference_yx[7:0];
  assign exponent      = x_larger ? exponent_x : exponent_y;
  assign subtract      = augend_sign ^ addend_sign;
  assign large_sign    = x_larger ? augend_sign : addend_sign;

  // Far path: align the smaller significand with guard and round bits. The
  // sticky bit is formed beside the shifter for each operand order. The
  // addend's comes from its trailing zeros, which are known early.
  logic [23:0] small_significand;
  logic [4:0]  shift_capped;
  logic [26:0] shifted;
  logic [4:0]  trailing_zeros_y;
  logic [9:0]  sticky_limit_y;
  logic        sticky_y;
  logic [23:0] lost_mask_x;
  logic        sticky_x;
  logic        sticky;

  always_comb begin
    trailing_zeros_y = 5'd24;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (significand_y[bit_index]) begin
        trailing_zeros_y = 5'(bit_index);
      end
    end
  end

  assign sticky_limit_y = {2'b00, exponent_y} + {5'd0, trailing_zeros_y} + 10'd3;
  assign sticky_y       = significand_y[23] && {2'b00, exponent_x} > sticky_limit_y;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_lost_mask
    assign lost_mask_x[bit_index] = !difference_yx[8] && difference_yx[7:0] > 8'(bit_index + 3);
  end

  assign sticky_x = (significand_x & lost_mask_x) != 24'd0;
  assign sticky   = x_larger ? sticky_y : sticky_x;

  assign large_significand = x_larger ? significand_x : significand_y;
  assign small_significand = x_larger ? significand_y : significand_x;
  assign shift_capped      = shift > 8'd27 ? 5'd27 : shift[4:0];
  assign shifted           = {small_significand, 3'd0} >> shift_capped;

  // A subtraction gets the small operand inverted here, so that the second
  // stage starts its carry chain at once.
  assign small_operand = {shifted[26:1], shifted[0] | sticky} ^ {27{subtract}};

  // Near path: exponents at most one apart under subtraction. Both orders
  // are subtracted for equal exponents and for exponents one apart, so the
  // exponent compare selects after the subtraction. The second stage keeps
  // the order that is not negative.
  logic        addend_below;
  logic [25:0] augend_first_equal;
  logic [25:0] augend_first_above;
  logic [24:0] addend_first_equal;
  logic [24:0] addend_first_above;

  assign equal_exponents    = exponent_x == exponent_y;
  assign addend_below       = difference_xy == 9'd1;
  assign addend_one_above   = difference_yx == 9'd1;
  assign near_path          = subtract && (equal_exponents || addend_below || addend_one_above);
  assign augend_first_equal = {1'b0, significand_x, 1'b0} - {1'b0, significand_y, 1'b0};
  assign augend_first_above = {1'b0, significand_x, 1'b0} - {2'b00, significand_y};
  assign addend_first_equal = {significand_y, 1'b0} - {significand_x, 1'b0};
  assign addend_first_above = {significand_y, 1'b0} - {1'b0, significand_x};
  assign near_augend_first  = equal_exponents ? augend_first_equal : augend_first_above;
  assign near_addend_first  = equal_exponents ? addend_first_equal : addend_first_above;

endmodule
