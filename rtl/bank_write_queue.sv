// ============================================================================
// bank_write_queue.sv : pending chunk writes of one ring bank
// ============================================================================

module bank_write_queue #(
  parameter int WIDTH = 140,
  parameter int PTR_W = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take,

  output logic [PTR_W:0]   count
);

  localparam int DEPTH = 1 << PTR_W;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             empty;
  logic             store;
  logic             drain;

  assign empty = (count == '0);

  // A write that finds the queue empty goes straight to the bank port
  assign head_valid = !empty || push;
  assign store      = push && !(empty && take);
  assign drain      = take && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (drain) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, store} - {{PTR_W{1'b0}}, drain};
    end
  end

  // The stall and credit rules keep the storage from overflowing
  // Random power-up state is not judged. The checks start once the reset
  // has been low for eight cycles in a row, longer than any reset pipeline,
  // because a random start can leave single copies of a reset low for a
  // cycle or two while the logic around this module keeps random state.
  // Synthesis drops this count with the assertions.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(store && (count == (PTR_W+1)'(DEPTH))));
    end
  end

  // Entries
  // An arrival is written at the tail even when it bypasses, because the
  // late bypass decision would otherwise reach the clock gate enables.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  assign head_data = empty ? push_data : entry[read_ptr];

endmodule
