// ============================================================================
// bank_arbiter.sv : bank port registers, reads ahead of writes
// ============================================================================

module bank_arbiter #(
  parameter int INDEX_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic [7:0]         read_address,

  input  logic               write_valid,
  input  logic [7:0]         write_address,
  input  logic [127:0]       write_data,
  input  logic [INDEX_W-1:0] write_index,
  output logic               write_take,

  output logic               perform_valid,
  output logic [INDEX_W-1:0] perform_index,

  output logic               macro_enable,
  output logic               macro_write,
  output logic [7:0]         macro_address,
  output logic [127:0]       macro_write_data,
  input  logic [127:0]       macro_read_data,

  output logic [127:0]       read_data
);

  assign write_take = write_valid && !read_valid;

  // Bank input register
  logic read_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      read_sampled <= 1'b0;
    end else begin
      macro_enable <= read_valid || write_valid;
      macro_write  <= write_take;
      read_sampled <= macro_enable && !macro_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= read_valid ? read_address : write_address;
    perform_index <= write_index;
  end

  assign perform_valid = macro_enable && macro_write;

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_data <= write_data;
  end

  // Read data register, loaded the cycle after the macro samples a read
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
