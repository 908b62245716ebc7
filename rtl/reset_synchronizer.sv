// ============================================================================
// reset_synchronizer.sv : reset input synchronizer with one pipeline stage
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic synchronized_rst_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (async_rst_n),
    .q   (synchronized_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_n <= synchronized_rst_n;
  end

endmodule
