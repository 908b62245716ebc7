// ============================================================================
// slice_reset_pipeline.sv : core reset retiming inside the slice
// ============================================================================

module slice_reset_pipeline #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst_n_out
);

  logic first_stage;

  // Never gated, so every copy follows rst_n two edges later
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    rst_n_out   <= {COPIES{first_stage}};
  end

endmodule
