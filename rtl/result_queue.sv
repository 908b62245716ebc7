// ============================================================================
// result_queue.sv : shared result store with per-lane result offers
// ============================================================================

module result_queue
  import a2a_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [4:0]         threshold,

  input  logic               push,
  input  logic [1:0]         push_lane,
  input  logic [127:0]       push_data,
  input  logic [7:0]         push_slot,
  input  logic [5:0]         push_dest,

  input  logic               pop,
  input  logic [1:0]         pop_lane,
  output logic [127:0]       head_data,
  output logic [7:0]         head_slot,

  input  logic [3:0]         taken,

  output logic [3:0]         eligible,
  output logic [3:0][3:0]    offer_length,
  output logic [3:0][5:0]    offer_dest
);

  localparam int ENTRY_W = $clog2(RESULT_DEPTH);
  localparam int PTR_W   = ENTRY_W + 1;
  localparam int RUN_MAX = 4;

  // ---------------------------------------------------------------------------
  // Store
  // ---------------------------------------------------------------------------

  logic [RESULT_DEPTH-1:0][127:0] data;
  logic [RESULT_DEPTH-1:0][7:0]   slot;
  logic [RESULT_DEPTH-1:0][5:0]   dest;
  logic [RESULT_DEPTH-1:0]        free;
  logic [ENTRY_W-1:0]             alloc;

  // Lowest free entry
  always_comb begin
    alloc = '0;
    for (int i = RESULT_DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        alloc = ENTRY_W'(i);
      end
    end
  end

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_value;
    logic [7:0]   slot_value;
    logic [5:0]   dest_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (alloc == ENTRY_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_value <= push_data;
      slot_value <= push_slot;
      dest_value <= push_dest;
    end

    assign data[i] = data_value;
    assign slot[i] = slot_value;
    assign dest[i] = dest_value;
  end

  // ---------------------------------------------------------------------------
  // Lane order
  // ---------------------------------------------------------------------------

  // Each lane lists its entries in completion order, with a flag that marks
  // a result for the same destination as the one queued before it.
  logic [LANES-1:0][RESULT_DEPTH-1:0][ENTRY_W-1:0] order_entry;
  logic [LANES-1:0][RESULT_DEPTH-1:0]              order_same;
  logic [LANES-1:0][PTR_W-1:0]                     write_ptr;
  logic [LANES-1:0][PTR_W-1:0]                     read_ptr;
  logic [LANES-1:0][5:0]                           last_dest;
  logic [ENTRY_W-1:0]                              head_entry;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (push && push_lane == 2'(l) && write_ptr[l][ENTRY_W-1:0] == ENTRY_W'(k)) begin
          order_entry[l][k] <= alloc;
          order_same[l][k]  <= (push_dest == last_dest[l]);
        end
      end
    end
  end

  assign head_entry = order_entry[pop_lane][read_ptr[pop_lane][ENTRY_W-1:0]];
  assign head_data  = data[head_entry];
  assign head_slot  = slot[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free      <= '1;
      write_ptr <= '0;
      read_ptr  <= '0;
      last_dest <= '0;
    end else begin
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        if (pop && head_entry == ENTRY_W'(i)) begin
          free[i] <= 1'b1;
        end else if (push && alloc == ENTRY_W'(i)) begin
          free[i] <= 1'b0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (push && push_lane == 2'(l)) begin
          write_ptr[l] <= write_ptr[l] + PTR_W'(1);
          last_dest[l] <= push_dest;
        end
        if (pop && pop_lane == 2'(l)) begin
          read_ptr[l] <= read_ptr[l] + PTR_W'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offers
  // ---------------------------------------------------------------------------

  // Run length minus one from a lane position, capped at the threshold and
  // at four results
  function automatic logic [3:0] run_length(input logic [RESULT_DEPTH-1:0] same,
                                            input logic [PTR_W-1:0]        first,
                                            input logic [PTR_W-1:0]        available,
                                            input logic [4:0]              cap);
    logic [4:0] run;
    logic       open;
    run  = 5'd1;
    open = 1'b1;
    for (int k = 1; k < RUN_MAX; k++) begin
      open = open && (PTR_W'(k) < available) && same[ENTRY_W'(first + PTR_W'(k))];
      if (open) begin
        run = 5'(k + 1);
      end
    end
    if (run > cap) begin
      return 4'(cap - 5'd1);
    end
    return 4'(run - 5'd1);
  endfunction

  // Every cycle both the offer shown now and the one behind it are
  // registered, and a take in the last cycle (registered by offer select)
  // switches to the one behind. A lane can therefore be offered a new run
  // in every cycle. A result pushed into an empty lane is offered alone from
  // the edge that writes it. Otherwise a run sees entries written up to the
  // cycle before, which at worst leaves the newest result for the next
  // offer.
  logic [LANES-1:0][PTR_W-1:0] start_q;
  logic [LANES-1:0][PTR_W-1:0] after_q;
  logic [LANES-1:0]            current_valid_q;
  logic [LANES-1:0][3:0]       current_length_q;
  logic [LANES-1:0][5:0]       current_dest_q;
  logic [LANES-1:0]            after_valid_q;
  logic [LANES-1:0][3:0]       after_length_q;
  logic [LANES-1:0][5:0]       after_dest_q;

  logic [LANES-1:0][PTR_W-1:0] shown_ptr;
  logic [LANES-1:0][PTR_W-1:0] next_ptr;
  logic [LANES-1:0][PTR_W-1:0] shown_available;
  logic [LANES-1:0][PTR_W-1:0] next_available;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      shown_ptr[l]       = taken[l] ? after_q[l] : start_q[l];
      eligible[l]        = taken[l] ? after_valid_q[l] : current_valid_q[l];
      offer_length[l]    = taken[l] ? after_length_q[l] : current_length_q[l];
      offer_dest[l]      = taken[l] ? after_dest_q[l] : current_dest_q[l];
      next_ptr[l]        = shown_ptr[l] + PTR_W'(offer_length[l]) + PTR_W'(1);
      shown_available[l] = write_ptr[l] - shown_ptr[l];
      next_available[l]  = write_ptr[l] - next_ptr[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q         <= '0;
      after_q         <= '0;
      current_valid_q <= '0;
      after_valid_q   <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        start_q[l]         <= shown_ptr[l];
        after_q[l]         <= next_ptr[l];
        current_valid_q[l] <= (shown_available[l] != '0) || (push && push_lane == 2'(l));
        after_valid_q[l]   <= (next_available[l] != '0) || (push && push_lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      current_length_q[l] <= run_length(order_same[l], shown_ptr[l], shown_available[l], threshold);
      after_length_q[l]   <= run_length(order_same[l], next_ptr[l], next_available[l], threshold);
      if (shown_available[l] == '0) begin
        current_dest_q[l] <= push_dest;
      end else begin
        current_dest_q[l] <= dest[order_entry[l][shown_ptr[l][ENTRY_W-1:0]]];
      end
      if (next_available[l] == '0) begin
        after_dest_q[l] <= push_dest;
      end else begin
        after_dest_q[l] <= dest[order_entry[l][next_ptr[l][ENTRY_W-1:0]]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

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

  // A push always finds a free entry, and a pop an entry of its lane.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && free == '0));
      assert (!(pop && write_ptr[pop_lane] == read_ptr[pop_lane]));
    end
  end

endmodule
