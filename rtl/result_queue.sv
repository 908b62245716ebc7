// ============================================================================
// result_queue.sv : completed combine results waiting for egress
// ============================================================================

module result_queue (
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
  output logic         credit,

  input  logic [3:0]   taken,
  input  logic [3:0][3:0] taken_length,
  input  logic         grant_valid,
  input  logic [1:0]   grant_lane,

  output logic [3:0]   eligible,
  output logic [3:0]   offer_length,
  output logic [5:0]   offer_dest
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][127:0] data;
  logic [DEPTH-1:0][7:0]   slot;
  logic [DEPTH-1:0][5:0]   dest;
  logic [DEPTH-1:0]        same_dest;

  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   offer_ptr;
  logic [3:0]   unoffered;
  logic [5:0]   last_dest;
  logic         offered;
  logic [1:0]   offered_lane;
  logic [3:0]   offered_size;
  logic [2:0]   offer_ptr_after;
  logic [3:0]   unoffered_after;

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
      .enable      (push && (write_ptr == 3'(i))),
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
  function automatic logic [3:0] run_length(input logic [7:0] same,
                                            input logic [2:0] first,
                                            input logic [3:0] available,
                                            input logic [4:0] cap);
    logic [3:0] run;
    logic       open;
    run  = 4'd1;
    open = 1'b1;
    for (int k = 1; k < 8; k++) begin
      open = open && (4'(k) < available) && same[3'(first + 3'(k))];
      if (open) begin
        run = 4'(k + 1);
      end
    end
    if ({1'b0, run} > cap) begin
      return 4'(cap - 5'd1);
    end
    return run - 4'd1;
  endfunction

  logic       grant_hit;
  logic [3:0] release_count;
  logic [2:0] offer_ptr_next;
  logic       offered_next;
  logic [3:0] taken_size;
  logic [3:0] length;
  logic [3:0] length_held;
  logic [3:0] length_granted;
  logic [5:0] next_dest;
  logic [5:0] dest_held;
  logic [5:0] dest_granted;

  // Both outcomes of a grant are built from registers, and the grant only
  // selects. Pushes in the last cycle join the run one cycle later.
  assign grant_hit      = grant_valid && offered && (offered_lane == grant_lane);
  assign release_count  = grant_hit ? (offered_size + 4'd1) : 4'd0;
  assign offer_ptr_next = grant_hit ? offer_ptr_after : offer_ptr;
  assign offered_next   = (offered && !grant_hit) || (|taken);

  assign length_held    = run_length(same_dest, offer_ptr, unoffered, threshold);
  assign length_granted = run_length(same_dest, offer_ptr_after, unoffered_after, threshold);
  assign length         = grant_hit ? length_granted : length_held;

  assign dest_held      = dest[offer_ptr];
  assign dest_granted   = dest[offer_ptr_after];
  assign next_dest      = grant_hit ? dest_granted : dest_held;

  // ---------------------------------------------------------------------------
  // Pointers and offers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      offer_ptr <= '0;
      unoffered <= '0;
      last_dest <= '0;
      offered   <= 1'b0;
      offered_lane <= '0;
      offered_size <= '0;
      credit    <= 1'b0;
      eligible  <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
        last_dest <= push_dest;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      offer_ptr <= offer_ptr_next;
      unoffered <= unoffered - release_count + {3'b000, push};
      offered   <= offered_next;
      if (|taken) begin
        offered_size <= taken_size;
        for (int l = 0; l < 4; l++) begin
          if (taken[l]) begin
            offered_lane <= 2'(l);
          end
        end
      end
      credit    <= pop;
      for (int l = 0; l < 4; l++) begin
        if (grant_hit) begin
          eligible[l] <= !offered_next && (unoffered_after != 4'd0) && (cfg_dest_map[2*dest_granted +: 2] == 2'(l));
        end else begin
          eligible[l] <= !offered_next && (unoffered != 4'd0) && (cfg_dest_map[2*dest_held +: 2] == 2'(l));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_length    <= length;
    offer_dest      <= next_dest;
    offer_ptr_after <= offer_ptr + 3'(offered_size) + 3'd1;
    unoffered_after <= unoffered - offered_size - 4'd1;
  end

  always_comb begin
    taken_size = '0;
    for (int l = 0; l < 4; l++) begin
      if (taken[l]) begin
        taken_size = taken_length[l];
      end
    end
  end

endmodule
