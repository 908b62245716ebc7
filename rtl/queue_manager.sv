// ============================================================================
// queue_manager.sv : ring pointers, closing and chunk write issue
// ============================================================================

module queue_manager (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [4:0]        cfg_threshold,
  input  logic [127:0]      cfg_dest_map,
  output logic [4:0]        threshold,

  input  logic              head_valid,
  input  logic [5:0]        head_dest,
  input  logic [127:0]      head_data,
  output logic              pop,
  input  logic              write_stall,
  input  logic [3:0]        order_index,

  output logic [3:0]        issue_push,
  output logic [7:0]        issue_address,
  output logic [3:0]        issue_index,
  output logic [127:0]      issue_data,

  input  logic [1:0]        retire_valid,
  input  logic [1:0][5:0]   retire_ring,

  input  logic              grant_valid,
  input  logic [1:0]        grant_lane,
  input  logic [3:0][4:0]   grant_head_after,
  input  logic [3:0][63:0]  offer_taken,

  input  logic              expire_valid,
  input  logic [5:0]        expire_ring,

  output logic [63:0]       ring_pending,
  output logic [63:0]       ring_closed,
  output logic [63:0]       stamp_load,

  output logic [3:0][63:0]  ring_eligible,
  output logic [63:0][3:0]  ring_length,
  output logic [63:0][4:0]  ring_head
);

  localparam int RINGS = 64;

  // ---------------------------------------------------------------------------
  // Threshold
  // ---------------------------------------------------------------------------

  logic [3:0] threshold_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold    <= 5'd16;
      threshold_m1 <= 4'd15;
    end else if (cfg_threshold == 5'd0) begin
      threshold    <= 5'd1;
      threshold_m1 <= 4'd0;
    end else if (cfg_threshold > 5'd16) begin
      threshold    <= 5'd16;
      threshold_m1 <= 4'd15;
    end else begin
      threshold    <= cfg_threshold;
      threshold_m1 <= 4'(cfg_threshold - 5'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring state
  // ---------------------------------------------------------------------------

  // Every count ending in _total runs modulo 32. A ring holds
  // tail_total - head_total chunks, of which closed_total - head_total are
  // closed, and its written chunks that are not yet closed are held apart.
  logic [4:0] tail_total    [RINGS];
  logic [4:0] head_total    [RINGS];
  logic [4:0] written_total [RINGS];
  logic [4:0] closed_total  [RINGS];
  logic [4:0] unclosed      [RINGS];
  logic       offered       [RINGS];
  logic [1:0] offer_lane    [RINGS];
  logic       after_nonzero [RINGS];
  logic [3:0] after_length  [RINGS];
  logic       after_full_run [RINGS];
  logic       full_run      [RINGS];
  logic       full          [RINGS];
  logic       full_next     [RINGS];

  logic [4:0] tail_total_next    [RINGS];
  logic [4:0] head_total_next    [RINGS];
  logic [4:0] written_total_next [RINGS];
  logic [4:0] closed_total_next  [RINGS];
  logic [4:0] unclosed_next      [RINGS];
  logic       offered_next       [RINGS];
  logic       eligible_next      [RINGS];
  logic [3:0] length_next        [RINGS];
  logic       full_run_next      [RINGS];
  logic       close              [RINGS];
  logic       taken              [RINGS];
  logic [1:0] taken_lane         [RINGS];

  // ---------------------------------------------------------------------------
  // Chunk write issue
  // ---------------------------------------------------------------------------

  logic [3:0] head_tail;
  logic       head_full;
  logic [1:0] head_bank;

  assign head_tail = tail_total[head_dest][3:0];
  assign head_full = full[head_dest];
  assign head_bank = head_tail[1:0] + head_dest[1:0];
  assign pop       = head_valid && !head_full && !write_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_push <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        issue_push[b] <= pop && (head_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= {head_dest, head_tail[3:2]};
    issue_index   <= order_index;
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    issue_data <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Ring update
  // ---------------------------------------------------------------------------

  logic [4:0] head_after;

  assign head_after = grant_head_after[grant_lane];

  always_comb begin
    for (int d = 0; d < RINGS; d++) begin
      logic       hit0;
      logic       hit1;
      logic       grant_hit;
      logic       pop_hit;
      logic       flush_hit;
      logic       close_threshold;
      logic       split;
      logic [4:0] increment;
      logic [4:0] closed_increment;
      logic [4:0] written_sum;
      logic [4:0] remaining;
      logic [4:0] tail_plus_one;

      hit0      = retire_valid[0] && (retire_ring[0] == 6'(d));
      hit1      = retire_valid[1] && (retire_ring[1] == 6'(d));
      grant_hit = grant_valid && offered[d] && (offer_lane[d] == grant_lane);
      pop_hit   = pop && (head_dest == 6'(d));
      increment = {3'b000, hit0 && hit1, hit0 ^ hit1};

      // Lane of a new offer
      taken[d]      = 1'b0;
      taken_lane[d] = '0;
      for (int l = 0; l < 4; l++) begin
        if (offer_taken[l][d]) begin
          taken[d]      = 1'b1;
          taken_lane[d] = 2'(l);
        end
      end

      // Closing by threshold or flush timer
      written_sum     = unclosed[d] + increment;
      close_threshold = (written_sum >= threshold);
      // A ring closed in the last cycle has a stale timer check in flight.
      flush_hit       = expire_valid && (expire_ring == 6'(d)) && !ring_closed[d];
      close[d]        = close_threshold || (flush_hit && (written_sum != 5'd0));

      // When the first of two writes in one cycle reaches the threshold, only
      // it closes, and the second starts the next run with a fresh stamp.
      split            = hit0 && hit1 && (threshold_m1 != 4'd0) && (unclosed[d] == {1'b0, threshold_m1});
      closed_increment = split ? 5'd1 : increment;

      written_total_next[d] = written_total[d] + increment;
      unclosed_next[d]      = close[d] ? {4'b0000, split} : written_sum;
      closed_total_next[d]  = close[d] ? (written_total[d] + closed_increment) : closed_total[d];

      // Pointers, with the late pop selecting between two outcomes
      tail_plus_one      = tail_total[d] + 5'd1;
      head_total_next[d] = grant_hit ? head_after : head_total[d];
      tail_total_next[d] = pop_hit ? tail_plus_one : tail_total[d];
      if (pop_hit) begin
        full_next[d] = ((tail_plus_one ^ head_total_next[d]) == 5'b10000);
      end else begin
        full_next[d] = ((tail_total[d] ^ head_total_next[d]) == 5'b10000);
      end
      offered_next[d]    = (offered[d] && !grant_hit) || taken[d];

      // The offer after a grant is built a cycle ahead, so it can lag a
      // close, as it does after a flush close; it never leads.
      remaining = closed_total[d] - head_total[d];
      if (grant_hit) begin
        eligible_next[d] = !offered_next[d] && (close_threshold || after_nonzero[d]);
        length_next[d]   = close_threshold ? threshold_m1 : after_length[d];
        full_run_next[d] = close_threshold || after_full_run[d];
      end else begin
        eligible_next[d] = !offered_next[d] && (close_threshold || (remaining != 5'd0));
        full_run_next[d] = close_threshold || (remaining >= threshold);
        if (close_threshold || (remaining > threshold)) begin
          length_next[d] = threshold_m1;
        end else begin
          length_next[d] = 4'(remaining - 5'd1);
        end
      end

      // A stamp loaded for a ring that closes at once is never read
      stamp_load[d] = ((unclosed[d] == 5'd0) && (hit0 || hit1)) || split;
    end
  end

  // ---------------------------------------------------------------------------
  // Full runs first
  // ---------------------------------------------------------------------------

  // A lane offers a run shorter than THRESHOLD only while none of its rings
  // holds a full one, so that offers under backlog are equal in length. The
  // flag is a cycle old, which at worst delays a short offer by a cycle.
  logic [3:0] lane_full_run;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic any;

      any = 1'b0;
      for (int d = 0; d < RINGS; d++) begin
        any = any || (ring_eligible[l][d] && full_run[d]);
      end
      if (!rst_n) begin
        lane_full_run[l] <= 1'b0;
      end else begin
        lane_full_run[l] <= any;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < RINGS; d++) begin
      if (!rst_n) begin
        tail_total[d]    <= '0;
        head_total[d]    <= '0;
        written_total[d] <= '0;
        closed_total[d]  <= '0;
        unclosed[d]      <= '0;
        offered[d]       <= 1'b0;
        offer_lane[d]    <= '0;
        full[d]          <= 1'b0;
        ring_closed[d]   <= 1'b0;
        for (int l = 0; l < 4; l++) begin
          ring_eligible[l][d] <= 1'b0;
        end
      end else begin
        tail_total[d]    <= tail_total_next[d];
        head_total[d]    <= head_total_next[d];
        written_total[d] <= written_total_next[d];
        closed_total[d]  <= closed_total_next[d];
        unclosed[d]      <= unclosed_next[d];
        offered[d]       <= offered_next[d];
        full[d]          <= full_next[d];
        ring_closed[d]   <= close[d];
        if (taken[d]) begin
          offer_lane[d] <= taken_lane[d];
        end
        for (int l = 0; l < 4; l++) begin
          ring_eligible[l][d] <= eligible_next[d] && (cfg_dest_map[2*d +: 2] == 2'(l)) && (full_run_next[d] || !lane_full_run[l]);
        end
      end
    end
  end

  // Offer after a grant, ready before the earliest grant
  always_ff @(posedge clk) begin
    for (int d = 0; d < RINGS; d++) begin
      logic [4:0] closed_after;

      closed_after     = closed_total[d] - grant_head_after[offer_lane[d]];
      ring_length[d]    <= length_next[d];
      full_run[d]       <= full_run_next[d];
      after_nonzero[d]  <= (closed_after != 5'd0);
      after_full_run[d] <= (closed_after >= threshold);
      if (closed_after > threshold) begin
        after_length[d] <= threshold_m1;
      end else begin
        after_length[d] <= 4'(closed_after - 5'd1);
      end
    end
  end

  // Outputs
  always_comb begin
    for (int d = 0; d < RINGS; d++) begin
      ring_pending[d] = (unclosed[d] != 5'd0);
      ring_head[d]    = head_total[d];
    end
  end

endmodule
