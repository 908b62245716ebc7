// ============================================================================
// combine_lane.sv : one multiply-add lane of the combine unit
// ============================================================================

module combine_lane #(
  parameter int PHASES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 product_load,
  input  logic [15:0]          element,
  input  logic [15:0]          weight,
  input  logic                 operand_load,
  input  logic [PHASES*64-1:0] read_rows,
  input  logic [PHASES-1:0]    read_phase_next,
  input  logic                 read_half_next,
  input  logic                 operand_clear_next,
  input  logic                 forward_recent_next,
  input  logic                 forward_older_next,
  input  logic                 align_load,
  input  logic                 forward_adder,
  input  logic                 sum_load,
  input  logic                 history_load,
  output logic [31:0]          write_data,
  output logic [15:0]          result
);

  // Clock gates
  logic product_clk;
  logic operand_clk;
  logic align_clk;
  logic sum_clk;
  logic history_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Product, two partial products in the first cycle, their sum and the
  // packing in the second. Its low eight fraction bits are always zero and
  // are not stored.
  logic        product_sign;
  logic        product_nan;
  logic        product_infinity;
  logic        product_zero;
  logic [9:0]  product_exponent_sum;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic        product_sign_q;
  logic        product_nan_q;
  logic        product_infinity_q;
  logic        product_zero_q;
  logic [9:0]  product_exponent_sum_q;
  logic [11:0] product_low_q;
  logic [11:0] product_high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:8] addend_q;

  bf16_multiply u_multiply (
    .multiplicand     (element),
    .multiplier       (weight),
    .sign             (product_sign),
    .nan              (product_nan),
    .infinity         (product_infinity),
    .zero             (product_zero),
    .exponent_sum     (product_exponent_sum),
    .significand_low  (product_low),
    .significand_high (product_high)
  );

  always_ff @(posedge product_clk) begin
    product_sign_q         <= product_sign;
    product_nan_q          <= product_nan;
    product_infinity_q     <= product_infinity;
    product_zero_q         <= product_zero;
    product_exponent_sum_q <= product_exponent_sum;
    product_low_q          <= product_low;
    product_high_q         <= product_high;
  end

  fp32_product_pack u_pack (
    .sign             (product_sign_q),
    .nan              (product_nan_q),
    .infinity         (product_infinity_q),
    .zero             (product_zero_q),
    .exponent_sum     (product_exponent_sum_q),
    .significand_low  (product_low_q),
    .significand_high (product_high_q),
    .product          (product)
  );

  // Operand selects, one copy per lane
  logic [PHASES-1:0] read_phase_q;
  logic              read_half_q;
  logic              operand_clear_q;
  logic              forward_recent_q;
  logic              forward_older_q;
  logic [1:0]        operand_forward_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase_q      <= '0;
      read_half_q       <= 1'b0;
      operand_clear_q   <= 1'b0;
      forward_recent_q  <= 1'b0;
      forward_older_q   <= 1'b0;
      operand_forward_q <= '0;
    end else begin
      read_phase_q      <= read_phase_next;
      read_half_q       <= read_half_next;
      operand_clear_q   <= operand_clear_next;
      forward_recent_q  <= forward_recent_next;
      forward_older_q   <= forward_older_next;
      operand_forward_q <= {2{forward_adder}};
    end
  end

  // Stored sum, from the macro or from a write still in flight
  logic [31:0] sum;
  logic [63:0] read_row;
  logic [31:0] read_sum;
  logic [31:0] history_q;
  logic [31:0] operand_q;

  always_comb begin
    read_row = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      read_row = read_row | (read_rows[phase*64 +: 64] & {64{read_phase_q[phase]}});
    end
  end

  assign read_sum = read_half_q ? read_row[63:32] : read_row[31:0];

  // The first return of a use starts from +0, so the clear wins over
  // every forward.
  always_ff @(posedge operand_clk) begin
    addend_q <= product[31:8];
    if (operand_clear_q) begin
      operand_q <= 32'd0;
    end else if (forward_recent_q) begin
      operand_q <= sum;
    end else if (forward_older_q) begin
      operand_q <= history_q;
    end else begin
      operand_q <= read_sum;
    end
  end

  // Add, first stage
  logic [31:0] augend;
  logic        special_nan;
  logic        special_infinity;
  logic        special_sign;
  logic        near_path;
  logic        equal_exponents;
  logic        addend_one_above;
  logic        augend_sign;
  logic        addend_sign;
  logic        large_sign;
  logic        subtract;
  logic [7:0]  exponent;
  logic [23:0] large_significand;
  logic [26:0] small_operand;
  logic [25:0] near_augend_first;
  logic [24:0] near_addend_first;

  // The adder forward select is held twice, one copy for each half of the
  // operand, because it heads the add loop.
  assign augend[31:16] = operand_forward_q[1] ? sum[31:16] : operand_q[31:16];
  assign augend[15:0]  = operand_forward_q[0] ? sum[15:0] : operand_q[15:0];

  fp32_add_align u_align (
    .augend            (augend),
    .addend            ({addend_q, 8'd0}),
    .special_nan       (special_nan),
    .special_infinity  (special_infinity),
    .special_sign      (special_sign),
    .near_path         (near_path),
    .equal_exponents   (equal_exponents),
    .addend_one_above  (addend_one_above),
    .augend_sign       (augend_sign),
    .addend_sign       (addend_sign),
    .large_sign        (large_sign),
    .subtract          (subtract),
    .exponent          (exponent),
    .large_significand (large_significand),
    .small_operand     (small_operand),
    .near_augend_first (near_augend_first),
    .near_addend_first (near_addend_first)
  );

  logic        special_nan_q;
  logic        special_infinity_q;
  logic        special_sign_q;
  logic        near_path_q;
  logic        equal_exponents_q;
  logic        addend_one_above_q;
  logic        augend_sign_q;
  logic        addend_sign_q;
  logic        large_sign_q;
  logic        subtract_q;
  logic [7:0]  exponent_q;
  logic [23:0] large_significand_q;
  logic [26:0] small_operand_q;
  logic [25:0] near_augend_first_q;
  logic [24:0] near_addend_first_q;

  always_ff @(posedge align_clk) begin
    special_nan_q       <= special_nan;
    special_infinity_q  <= special_infinity;
    special_sign_q      <= special_sign;
    near_path_q         <= near_path;
    equal_exponents_q   <= equal_exponents;
    addend_one_above_q  <= addend_one_above;
    augend_sign_q       <= augend_sign;
    addend_sign_q       <= addend_sign;
    large_sign_q        <= large_sign;
    subtract_q          <= subtract;
    exponent_q          <= exponent;
    large_significand_q <= large_significand;
    small_operand_q     <= small_operand;
    near_augend_first_q <= near_augend_first;
    near_addend_first_q <= near_addend_first;
  end

  // Add, second stage
  logic [31:0] normalized;

  fp32_add_normalize u_normalize (
    .special_nan       (special_nan_q),
    .special_infinity  (special_infinity_q),
    .special_sign      (special_sign_q),
    .near_path         (near_path_q),
    .equal_exponents   (equal_exponents_q),
    .addend_one_above  (addend_one_above_q),
    .augend_sign       (augend_sign_q),
    .addend_sign       (addend_sign_q),
    .large_sign        (large_sign_q),
    .subtract          (subtract_q),
    .exponent          (exponent_q),
    .large_significand (large_significand_q),
    .small_operand     (small_operand_q),
    .near_augend_first (near_augend_first_q),
    .near_addend_first (near_addend_first_q),
    .sum               (normalized)
  );

  // Sum, with its own copy for the macro pins. The long nets to the macros
  // then stay off the add loop.
  always_ff @(posedge sum_clk) begin
    sum        <= normalized;
    write_data <= normalized;
  end

  always_ff @(posedge history_clk) begin
    history_q <= sum;
  end

  // Result rounding
  bf16_round u_round (
    .value   (sum),
    .rounded (result)
  );

endmodule
