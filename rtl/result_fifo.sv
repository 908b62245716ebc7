// ============================================================================
// result_fifo.sv : result entries and offers of one egress lane
// ============================================================================

module result_fifo
  import a2a_pkg::*;
#(
  parameter int DEPTH = RESULT_DEPTH / LANES
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [4:0]   threshold,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [7:0]   push_slot,
  input  logic [5:0]   push_dest,

  input  logic         pop,
  output logic [127:0] head_data,
  output logic [7:0]   head_slot,
  output logic [2:0]   credit,

  input  logic         taken,
  input  logic         grant,

  output logic         eligible,
  output logic [3:0]   offer_length,
  output logic [5:0]   offer_dest
);

  localparam int PTR_W    = $clog2(DEPTH);
  localparam int FILL_W   = PTR_W + 1;
  localparam int CREDIT_W = 3;

  logic [DEPTH-1:0][127:0] data;
  logic [DEPTH-1:0][7:0]   slot;
  logic [DEPTH-1:0][5:0]   dest;
  logic [DEPTH-1:0]        same_dest;

  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  offer_ptr;
  logic [FILL_W-1:0] unoffered;
  logic [5:0]        last_dest;
  logic              offered;
  logic [PTR_W-1:0]  offered_size;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_value;
    logic [7:0]   slot_value;
    logic [5:0]   dest_value;
    logic         same_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_value <= push_data;
      slot_value <= push_slot;
      dest_value <= push_dest;
      same_value <= (push_dest == last_dest);
    end

    assign data[i]      = data_value;
    assign slot[i]      = slot_value;
    assign dest[i]      = dest_value;
    assign same_dest[i] = same_value;
  end

  assign head_data = data[read_ptr];
  assign head_slot = slot[read_ptr];

  // ---------------------------------------------------------------------------
  // Runs of one destination
  // ---------------------------------------------------------------------------

  // Run length minus one from entry first, capped at the threshold
  function automatic logic [3:0] run_length(input logic [DEPTH-1:0]  same,
                                            input logic [PTR_W-1:0]  first,
                                            input logic [FILL_W-1:0] available,
                                            input logic [4:0]        cap);
    logic [4:0] run;
    logic       open;
    run  = 5'd1;
    open = 1'b1;
    for (int k = 1; k < DEPTH; k++) begin
      open = open && (FILL_W'(k) < available) && same[PTR_W'(first + PTR_W'(k))];
      if (open) begin
        run = 5'(k + 1);
      end
    end
    if (run > cap) begin
      return 4'(cap - 5'd1);
    end
    return 4'(run - 5'd1);
  endfunction

  logic              grant_hit;
  logic [PTR_W-1:0]  start_after;
  logic [FILL_W-1:0] unoffered_after;
  logic [PTR_W-1:0]  offer_ptr_next;
  logic [FILL_W-1:0] unoffered_next;
  logic              offered_next;

  assign grant_hit       = grant && offered;
  assign start_after     = offer_ptr + offered_size + PTR_W'(1);
  assign unoffered_after = unoffered - FILL_W'(offered_size) - FILL_W'(1);
  assign offer_ptr_next  = grant_hit ? start_after : offer_ptr;
  assign unoffered_next  = grant_hit ? unoffered_after : unoffered;
  assign offered_next    = (offered && !grant_hit) || taken;

  // ---------------------------------------------------------------------------
  // Offers
  // ---------------------------------------------------------------------------

  // The run behind the held offer is registered every cycle and replaces the
  // offer in the cycle of its grant, so that offer select can take it at
  // once. A result pushed into an empty queue is offered alone from the
  // edge that writes it. Otherwise the run sees entries written up to the
  // cycle before, which at worst leaves the newest result for the following
  // offer.
  logic       eligible_q;
  logic [3:0] length_q;
  logic [5:0] dest_q;
  logic       pending_after_q;
  logic [3:0] length_after_q;
  logic [5:0] dest_after_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      offer_ptr    <= '0;
      unoffered    <= '0;
      last_dest    <= '0;
      offered      <= 1'b0;
      offered_size <= '0;
      eligible_q   <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
        last_dest <= push_dest;
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      offer_ptr  <= offer_ptr_next;
      unoffered  <= unoffered_next + FILL_W'(push);
      offered    <= offered_next;
      eligible_q <= !offered_next && (unoffered_next != '0 || push);
      if (taken) begin
        offered_size <= shown_size;
      end
    end
  end

  // Length of the offer shown in the last cycle, which a take refers to
  logic [PTR_W-1:0] shown_size;

  always_ff @(posedge clk) begin
    shown_size      <= PTR_W'(offer_length);
    length_q        <= run_length(same_dest, offer_ptr_next, unoffered_next, threshold);
    dest_q          <= (unoffered_next == '0) ? push_dest : dest[offer_ptr_next];
    pending_after_q <= (unoffered_after != '0) || push;
    length_after_q  <= run_length(same_dest, start_after, unoffered_after, threshold);
    dest_after_q    <= (unoffered_after == '0) ? push_dest : dest[start_after];
  end

  assign eligible     = grant_hit ? pending_after_q : eligible_q;
  assign offer_length = grant_hit ? length_after_q : length_q;
  assign offer_dest   = grant_hit ? dest_after_q : dest_q;

  // ---------------------------------------------------------------------------
  // Early release
  // ---------------------------------------------------------------------------

  // A granted run is credited to the combine unit in full with its grant.
  // A credit spent at once comes back as a write seven edges later, while
  // beat k is read k + 4 edges after the registered grant, so a reused entry
  // is never written before its read.
  assign credit = grant_hit ? CREDIT_W'(offered_size) + CREDIT_W'(1) : '0;

  // The count of stored entries checks that no entry is written before it
  // is read.
  logic [FILL_W-1:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + FILL_W'(push) - FILL_W'(pop);
    end
  end

  // Random power-up state is not judged: the checks start with the first
  // reset. Synthesis drops this flag with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && stored == FILL_W'(DEPTH)));
    end
  end

endmodule
