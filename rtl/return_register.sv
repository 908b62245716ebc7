// ============================================================================
// return_register.sv : registered head of the return port
// ============================================================================

module return_register #(
  parameter int WIDTH = 172
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_pop,

  output logic             ret_valid,
  output logic [WIDTH-1:0] ret_data,
  input  logic             ret_pop
);

  logic load;
  logic data_clk;

  assign load     = fifo_valid && (!ret_valid || ret_pop);
  assign fifo_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= load || (ret_valid && !ret_pop);
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ret_data <= fifo_data;
  end

endmodule
