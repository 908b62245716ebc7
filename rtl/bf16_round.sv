// ============================================================================
// bf16_round.sv : FP32 to BF16, round to nearest even
// ============================================================================

module bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic round_up;

  assign nan      = (&value[30:23]) && value[22:0] != 23'd0;
  assign round_up = value[15] && (value[14:0] != 15'd0 || value[16]);

  // A carry out of the fraction moves into the exponent, so the largest
  // finite values round to infinity without a separate check.
  assign rounded = nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};

endmodule
