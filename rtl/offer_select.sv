// ============================================================================
// offer_select.sv : round-robin packet offers for each egress lane
// ============================================================================

module offer_select
  import a2a_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][63:0]  ring_eligible,
  input  logic [63:0][3:0]  ring_length,
  input  logic [63:0][4:0]  ring_head,
  input  logic [3:0]        result_eligible,
  input  logic [3:0][3:0]   result_length,
  input  logic [3:0][5:0]   result_dest,

  input  logic              grant_valid,
  input  logic [1:0]        grant_lane,

  output logic [3:0]        offer_valid,
  output logic [3:0]        offer_tag,
  output logic [3:0][3:0]   offer_length,
  output logic [15:0]       offer_length_out,
  output logic [3:0]        offer_result,
  output logic [3:0][5:0]   offer_dest,
  output logic [3:0][3:0]   offer_head,
  output logic [3:0][4:0]   head_after,

  output logic [3:0][63:0]  ring_taken_lane,
  output logic [3:0]        result_taken_lane
);

  localparam int GROUPS = 9;
  localparam int RESULT = 8;

  // Offers taken in the last cycle, masked until their rings show as offered
  logic [63:0] ring_taken;

  // Offers of each lane in order, the oldest first. A ring's offer is made
  // only into an empty queue and stands alone until its grant, while result
  // runs can queue up to OFFER_DEPTH deep, so that a slice can keep a lane
  // busy with one-beat result packets across the grant loop.
  logic [3:0][OFFER_DEPTH-1:0]       queued;
  logic [3:0][OFFER_DEPTH-1:0]       queued_result;
  logic [3:0][OFFER_DEPTH-1:0][5:0]  queued_dest;
  logic [3:0][OFFER_DEPTH-1:0][4:0]  queued_head;
  logic [3:0][OFFER_DEPTH-1:0][3:0]  queued_length;
  logic [3:0]                        granted;
  logic [3:0]                        empty_after;
  logic [3:0]                        room_after;
  logic [3:0]                        ring_held;
  logic [3:0]                        ring_request;

  // Lowest set bit of a request vector
  function automatic logic [7:0] first_of_eight(input logic [7:0] request);
    logic [7:0] pick;
    logic       seen;
    pick = '0;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pick[i] = request[i] && !seen;
      seen    = seen || request[i];
    end
    return pick;
  endfunction

  function automatic logic [8:0] first_of_nine(input logic [8:0] request);
    logic [8:0] pick;
    logic       seen;
    pick = '0;
    seen = 1'b0;
    for (int i = 0; i < 9; i++) begin
      pick[i] = request[i] && !seen;
      seen    = seen || request[i];
    end
    return pick;
  endfunction

  // A set mask bit marks a candidate at or after the round-robin pointer
  logic [3:0][8:0]      group_mask;
  logic [3:0][7:0][7:0] member_mask;

  logic [3:0]           lane_free;
  logic [3:0]           pick;
  logic [3:0][8:0]      group_pick;
  logic [3:0][7:0][7:0] member_pick;
  logic [3:0][63:0]     ring_pick;
  logic [3:0][3:0]      pick_length;
  logic [3:0][4:0]      pick_head;
  logic [3:0][4:0]      offer_head_total;
  logic [3:0][5:0]      pick_ring;

  // ---------------------------------------------------------------------------
  // Two-level pick, a member in each group of eight rings, then a group
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [63:0] request;
      logic [8:0]  group_request;
      logic [8:0]  group_masked;

      granted[l]      = grant_valid && (grant_lane == 2'(l));
      empty_after[l]  = granted[l] ? !queued[l][1] : !queued[l][0];
      room_after[l]   = granted[l] || !queued[l][OFFER_DEPTH-1];
      ring_held[l]    = queued[l][0] && !queued_result[l][0];
      request         = ring_eligible[l] & ~ring_taken;
      ring_request[l] = |request;

      // Results queue behind results only while no ring of the lane waits
      lane_free[l] = empty_after[l] || (room_after[l] && !ring_held[l] && !ring_request[l]);

      for (int g = 0; g < 8; g++) begin
        logic [7:0] members;
        logic [7:0] masked;

        members          = request[8*g +: 8];
        masked           = members & member_mask[l][g];
        group_request[g] = |members;
        if (|masked) begin
          member_pick[l][g] = first_of_eight(masked);
        end else begin
          member_pick[l][g] = first_of_eight(members);
        end
      end
      group_request[RESULT] = result_eligible[l];

      group_masked = group_request & group_mask[l];
      if (|group_masked) begin
        group_pick[l] = first_of_nine(group_masked);
      end else begin
        group_pick[l] = first_of_nine(group_request);
      end
      pick[l] = lane_free[l] && (|group_request);

      for (int g = 0; g < 8; g++) begin
        ring_pick[l][8*g +: 8] = group_pick[l][g] ? member_pick[l][g] : 8'h00;
      end

      // Each group selects its member's fields while the group pick settles
      pick_length[l] = group_pick[l][RESULT] ? result_length[l] : 4'd0;
      pick_head[l]   = '0;
      pick_ring[l]   = group_pick[l][RESULT] ? result_dest[l] : 6'd0;
      for (int g = 0; g < 8; g++) begin
        logic [3:0] member_length;
        logic [4:0] member_head;
        logic [2:0] member_index;

        member_length = '0;
        member_head   = '0;
        member_index  = '0;
        for (int i = 0; i < 8; i++) begin
          member_length = member_length | (member_pick[l][g][i] ? ring_length[8*g+i] : 4'd0);
          member_head   = member_head | (member_pick[l][g][i] ? ring_head[8*g+i] : 5'd0);
          member_index  = member_index | (member_pick[l][g][i] ? 3'(i) : 3'd0);
        end
        pick_length[l] = pick_length[l] | (group_pick[l][g] ? member_length : 4'd0);
        pick_head[l]   = pick_head[l] | (group_pick[l][g] ? member_head : 5'd0);
        pick_ring[l]   = pick_ring[l] | (group_pick[l][g] ? {3'(g), member_index} : 6'd0);
      end
    end
  end

  // Ring head after a grant, ready before the earliest grant
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      head_after[l] <= offer_head_total[l] + {1'b0, offer_length[l]} + 5'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      offer_result[l]     = queued_result[l][0];
      offer_dest[l]       = queued_dest[l][0];
      offer_head_total[l] = queued_head[l][0];
      offer_head[l]       = queued_head[l][0][3:0];
      offer_length[l]     = queued_length[l][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Offer queues
  // ---------------------------------------------------------------------------

  // The oldest offer leaves with its grant, and a new one takes the first
  // free place behind the offers that stay.
  logic [3:0][OFFER_DEPTH-1:0] stays;
  logic [3:0][OFFER_DEPTH-1:0] enters;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < OFFER_DEPTH; i++) begin
        if (granted[l]) begin
          stays[l][i] = (i + 1 < OFFER_DEPTH) && queued[l][(i + 1) % OFFER_DEPTH];
        end else begin
          stays[l][i] = queued[l][i];
        end
      end
      for (int i = 0; i < OFFER_DEPTH; i++) begin
        enters[l][i] = pick[l] && !stays[l][i] && (i == 0 || stays[l][(i + OFFER_DEPTH - 1) % OFFER_DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= stays | enters;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < OFFER_DEPTH; i++) begin
        if (stays[l][i] && granted[l]) begin
          queued_result[l][i] <= queued_result[l][(i + 1) % OFFER_DEPTH];
          queued_dest[l][i]   <= queued_dest[l][(i + 1) % OFFER_DEPTH];
          queued_head[l][i]   <= queued_head[l][(i + 1) % OFFER_DEPTH];
          queued_length[l][i] <= queued_length[l][(i + 1) % OFFER_DEPTH];
        end else if (enters[l][i]) begin
          queued_result[l][i] <= group_pick[l][RESULT];
          queued_dest[l][i]   <= pick_ring[l];
          queued_head[l][i]   <= pick_head[l];
          queued_length[l][i] <= pick_length[l];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offer registers
  // ---------------------------------------------------------------------------

  // The length is registered twice, so that the port register carries no
  // internal load.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid  <= '0;
      offer_tag    <= '1;
      offer_length_out <= '0;
      group_mask   <= '0;
      member_mask  <= '0;
      ring_taken        <= '0;
      ring_taken_lane   <= '0;
      result_taken_lane <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (pick[l]) begin
          offer_valid[l]  <= 1'b1;
          offer_tag[l]    <= !offer_tag[l];
          offer_length_out[4*l +: 4] <= pick_length[l];
          // Next search starts after the winner
          for (int g = 0; g < GROUPS; g++) begin
            group_mask[l][g] <= |(group_pick[l] & ((9'd1 << g) - 9'd1));
          end
          for (int g = 0; g < 8; g++) begin
            if (group_pick[l][g]) begin
              for (int i = 0; i < 8; i++) begin
                member_mask[l][g][i] <= |(member_pick[l][g] & ((8'd1 << i) - 8'd1));
              end
            end
          end
        end else if (empty_after[l]) begin
          offer_valid[l] <= 1'b0;
        end
      end

      ring_taken   <= ring_pick[0] & {64{pick[0]}}
                    | ring_pick[1] & {64{pick[1]}}
                    | ring_pick[2] & {64{pick[2]}}
                    | ring_pick[3] & {64{pick[3]}};
      for (int l = 0; l < 4; l++) begin
        ring_taken_lane[l]   <= ring_pick[l] & {64{pick[l]}};
        result_taken_lane[l] <= pick[l] && group_pick[l][RESULT];
      end
    end
  end

endmodule
