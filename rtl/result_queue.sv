// ============================================================================
// result_queue.sv : completed combine results waiting for egress
// ============================================================================

module result_queue
  import a2a_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [4:0]   threshold,
  input  logic [127:0] cfg_dest_map,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [7:0]   push_slot,
  input  logic [5:0]   push_dest,

  input  logic         pop,
  output logic [127:0] head_data,
  output logic [7:0]   head_slot,
  output logic [2:0]   credit,

  input  logic [3:0]   taken,
  input  logic [3:0][3:0] taken_length,
  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,

  output logic [3:0]   eligible,
  output logic [3:0]   offer_length,
  output logic [5:0]   offer_dest
);

  localparam int DEPTH = RESULT_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = PTR_W + 1;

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
  logic [1:0]        offered_lane;
  logic [3:0]        offered_size;
  logic [PTR_W-1:0]  offer_ptr_after;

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
  // Next run of one destination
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

  // The destination and lane after a grant come from a snapshot one cycle
  // old, ready two cycles after the offer is taken, like the rings' own, so
  // that the eligibility does not wait for two lookups. A result queued in
  // that cycle joins the following offer unless it extends the run.
  logic [FILL_W-1:0] unoffered_after;
  logic [3:0]        length_after;
  logic [5:0]        dest_after;
  logic [1:0]        lane_after;
  logic              pending_after;

  logic [3:0]        taken_size;
  logic [3:0]        size_next;

  always_comb begin
    taken_size = '0;
    for (int l = 0; l < 4; l++) begin
      if (taken[l]) begin
        taken_size = taken_length[l];
      end
    end
  end

  assign size_next       = (|taken) ? taken_size : offered_size;
  assign unoffered_after = unoffered - FILL_W'(offered_size) - FILL_W'(1);
  assign length_after    = run_length(same_dest, offer_ptr_after, unoffered_after, threshold);

  always_ff @(posedge clk) begin
    offer_ptr_after <= offer_ptr + PTR_W'(size_next) + PTR_W'(1);
    dest_after      <= dest[offer_ptr_after];
    lane_after      <= cfg_dest_map[2*dest[offer_ptr_after] +: 2];
    pending_after   <= (unoffered_after != '0);
  end

  logic              grant_hit;
  logic [FILL_W-1:0] release_count;
  logic [PTR_W-1:0]  offer_ptr_next;
  logic              offered_next;
  logic [3:0]        length_held;
  logic [5:0]        dest_held;
  logic [1:0]        lane_held;

  assign grant_hit      = grant_valid && offered && (offered_lane == grant_lane);
  assign release_count  = grant_hit ? (FILL_W'(offered_size) + FILL_W'(1)) : '0;
  assign offer_ptr_next = grant_hit ? offer_ptr_after : offer_ptr;
  assign offered_next   = (offered && !grant_hit) || (|taken);

  assign length_held    = run_length(same_dest, offer_ptr, unoffered, threshold);
  assign dest_held      = dest[offer_ptr];
  assign lane_held      = cfg_dest_map[2*dest_held +: 2];

  // ---------------------------------------------------------------------------
  // Pointers and offers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      offer_ptr    <= '0;
      unoffered    <= '0;
      last_dest    <= '0;
      offered      <= 1'b0;
      offered_lane <= '0;
      offered_size <= '0;
      eligible     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
        last_dest <= push_dest;
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      offer_ptr <= offer_ptr_next;
      unoffered <= unoffered - release_count + FILL_W'(push);
      offered   <= offered_next;
      offered_size <= size_next;
      if (|taken) begin
        for (int l = 0; l < 4; l++) begin
          if (taken[l]) begin
            offered_lane <= 2'(l);
          end
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (grant_hit) begin
          eligible[l] <= !offered_next && pending_after && (lane_after == 2'(l));
        end else begin
          eligible[l] <= !offered_next && (unoffered != '0) && (lane_held == 2'(l));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_length <= grant_hit ? length_after : length_held;
    offer_dest   <= grant_hit ? dest_after : dest_held;
  end

  // ---------------------------------------------------------------------------
  // Early release
  // ---------------------------------------------------------------------------

  // A granted packet's entries are credited to the combine unit before they
  // are read. A credit can be spent at once and comes back as a write to
  // the queue seven edges later, while beat k is read k + 4 edges after the
  // registered grant. So the first four beats are credited with the grant
  // and each later beat a cycle after the one before. A reused entry is then
  // written at the earliest on the edge of its read, which still takes the
  // old value.
  localparam int EARLY = 4;

  logic [3:0] release_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_left <= '0;
    end else if (grant_hit && offered_size >= 4'(EARLY)) begin
      release_left <= offered_size - 4'(EARLY - 1);
    end else if (grant_hit) begin
      release_left <= '0;
    end else if (release_left != '0) begin
      release_left <= release_left - 4'd1;
    end
  end

  always_comb begin
    if (grant_hit && offered_size >= 4'(EARLY)) begin
      credit = 3'(EARLY);
    end else if (grant_hit) begin
      credit = 3'(offered_size) + 3'd1;
    end else begin
      credit = 3'(release_left != '0);
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && stored == FILL_W'(DEPTH)));
    end
  end

endmodule
