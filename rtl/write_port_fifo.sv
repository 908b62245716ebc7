// ============================================================================
// write_port_fifo.sv : slice write-port input register and FIFO
// ============================================================================

module write_port_fifo #(
  parameter int WIDTH   = 134,
  parameter int PTR_W   = 3,
  parameter int KEY_LSB = 128,
  parameter int KEY_W   = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [KEY_W-1:0] head_key,
  input  logic             pop,

  output logic             credit
);

  localparam int DEPTH = 1 << PTR_W;

  // Input register
  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // Storage pointers
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             empty;
  logic             store;
  logic             take;
  logic [PTR_W:0]   count_if_pop;
  logic [PTR_W:0]   count_if_hold;
  logic [PTR_W:0]   count_next;

  // An empty FIFO passes the input register straight to its head
  assign head_valid = !empty || in_valid_q;
  assign store      = in_valid_q && !(empty && pop);
  assign take       = pop && !empty;

  // Pop is the late input, so it only selects between two counts
  assign count_if_hold = count + {{PTR_W{1'b0}}, in_valid_q};
  assign count_if_pop  = empty ? count : (count_if_hold - 1'b1);
  assign count_next    = pop ? count_if_pop : count_if_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (count_next == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credit    <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count  <= count_next;
      credit <= pop;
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
      .enable      (in_valid_q && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data_q;
    end

    assign entry[i] = value;
  end

  assign head_data = empty ? in_data_q : entry[read_ptr];

  // Head key register
  // The key of the stored head is kept in its own register, so that the
  // consumer's lookup does not wait for the entry multiplexer.
  logic [KEY_W-1:0] stored_key;
  logic [KEY_W-1:0] key_if_take;
  logic [KEY_W-1:0] key_if_hold;
  logic [PTR_W-1:0] next_ptr;

  assign next_ptr    = read_ptr + 1'b1;
  assign key_if_take = (store && (write_ptr == next_ptr)) ? in_data_q[KEY_LSB +: KEY_W]
                                                          : entry[next_ptr][KEY_LSB +: KEY_W];
  assign key_if_hold = (store && empty) ? in_data_q[KEY_LSB +: KEY_W]
                                        : entry[read_ptr][KEY_LSB +: KEY_W];

  always_ff @(posedge clk) begin
    stored_key <= take ? key_if_take : key_if_hold;
  end

  assign head_key = empty ? in_data_q[KEY_LSB +: KEY_W] : stored_key;

endmodule
