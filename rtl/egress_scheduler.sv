// ============================================================================
// egress_scheduler.sv : frame scheduler of slice packets onto egress lanes
// ============================================================================

module egress_scheduler
  import a2a_pkg::*;
#(
  parameter int FRAME_MIN = 32
)
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Slice offers
  input  logic [SLICES-1:0][LANES-1:0]       rd_offer_valid,
  input  logic [SLICES-1:0][LANES-1:0]       rd_offer_tag,
  input  logic [SLICES-1:0][LANES-1:0][3:0]  rd_offer_len,

  // Slice grants
  output logic [SLICES-1:0]                  rd_grant_valid,
  output logic [SLICES-1:0][1:0]             rd_grant_lane,

  // Egress lanes
  input  logic [LANES-1:0]                   receiver_ready,
  input  logic [LANES-1:0]                   credit_pulse,
  output logic [LANES-1:0]                   packet_granted,
  output logic [LANES-1:0][SLICES-1:0]       source_select
);

  localparam int CREDIT_W = 8;

  // Frame length for a longest packet of each length, the least whole
  // number of packets that covers FRAME_MIN
  function automatic int frame_length(input int beats);
    return beats * ((FRAME_MIN + beats - 1) / beats);
  endfunction

  function automatic int longest_frame();
    int longest;
    longest = 0;
    for (int beats = 1; beats <= 16; beats++) begin
      if (frame_length(beats) > longest) begin
        longest = frame_length(beats);
      end
    end
    return longest;
  endfunction

  localparam int FRAME_W = longest_frame() - 1;

  // ---------------------------------------------------------------------------
  // Offer queues
  // ---------------------------------------------------------------------------

  // A slice toggles an offer's tag once for each new offer, and can make a
  // new offer for a lane in every cycle while earlier ones wait for their
  // grants. Each pair therefore queues the lengths of its offers in order,
  // up to the slice's own limit of OFFER_DEPTH. An offer enters straight
  // from the pins, so that a grant can follow in the next cycle as with a
  // single offer register.
  logic [SLICES-1:0][LANES-1:0]                        seen_tag;
  logic [SLICES-1:0][LANES-1:0]                        arriving;
  logic [SLICES-1:0][LANES-1:0][OFFER_DEPTH-1:0]       queued;
  logic [SLICES-1:0][LANES-1:0][OFFER_DEPTH-1:0][3:0]  queued_length;
  logic [SLICES-1:0][LANES-1:0][OFFER_DEPTH-1:0]       stays;
  logic [SLICES-1:0][LANES-1:0][OFFER_DEPTH-1:0]       enters;
  logic [SLICES-1:0][LANES-1:0]                        offer_valid;
  logic [SLICES-1:0][LANES-1:0][3:0]                   offer_length;
  logic [SLICES-1:0][LANES-1:0]                        match;

  assign arriving = rd_offer_valid & (rd_offer_tag ^ seen_tag);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        offer_valid[s][l]  = queued[s][l][0];
        offer_length[s][l] = queued_length[s][l][0];
        for (int i = 0; i < OFFER_DEPTH; i++) begin
          if (match[s][l]) begin
            stays[s][l][i] = (i + 1 < OFFER_DEPTH) && queued[s][l][(i + 1) % OFFER_DEPTH];
          end else begin
            stays[s][l][i] = queued[s][l][i];
          end
        end
        for (int i = 0; i < OFFER_DEPTH; i++) begin
          enters[s][l][i] = arriving[s][l] && !stays[s][l][i] && (i == 0 || stays[s][l][(i + OFFER_DEPTH - 1) % OFFER_DEPTH]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_tag <= '1;
      queued   <= '0;
    end else begin
      seen_tag <= seen_tag ^ arriving;
      queued   <= stays | enters;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < OFFER_DEPTH; i++) begin
          if (stays[s][l][i] && match[s][l]) begin
            queued_length[s][l][i] <= queued_length[s][l][(i + 1) % OFFER_DEPTH];
          end else if (enters[s][l][i]) begin
            queued_length[s][l][i] <= rd_offer_len[s][l];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][CREDIT_W-1:0]             lane_credits;
  logic [LANES-1:0][CREDIT_W-1:0]             arriving_credits;
  logic [SLICES-1:0][LANES-1:0][CREDIT_W:0]   credits_after;
  logic [SLICES-1:0][LANES-1:0]               credits_enough;

  // The lane needs more credits than the offer's length minus one. A credit
  // arriving in this cycle only decides the case of exactly that many, so it
  // enters the request late and the count after the reservation is formed in
  // parallel with the matching.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arriving_credits[l] = lane_credits[l] + CREDIT_W'(credit_pulse[l]);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        credits_after[s][l]  = {1'b0, arriving_credits[l]} - (CREDIT_W + 1)'(offer_length[s][l]) - 1'b1;
        credits_enough[s][l] = (lane_credits[l] > CREDIT_W'(offer_length[s][l])) | (credit_pulse[l] & (lane_credits[l] == CREDIT_W'(offer_length[s][l])));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // frame_left[i] is set while more than i cycles of the frame remain after
  // this one. A lane and a slice that are both idle inside a frame take a
  // packet that ends no later than the frame, so the frame still ends at one
  // edge for every lane. A frame lasts a whole number of its longest packet
  // and at least FRAME_MIN cycles, so that packets of one length fill it.
  logic [LANES-1:0]             rotation;
  logic [LANES-1:0]             lane_idle;
  logic [SLICES-1:0]            slice_idle;
  logic [FRAME_W-1:0]           frame_left;
  logic                         frame_start;
  logic [15:0]                  fit_mask;
  logic [SLICES-1:0][LANES-1:0] offer_fits;
  logic [SLICES-1:0][LANES-1:0] request;

  assign frame_start = ~frame_left[0];
  assign fit_mask    = frame_left[15:0] | {16{frame_start}};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        offer_fits[s][l] = fit_mask[offer_length[s][l]];
        request[s][l]    = lane_idle[l] & slice_idle[s] & offer_fits[s][l] & receiver_ready[l] & offer_valid[s][l] & credits_enough[s][l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Matching
  // ---------------------------------------------------------------------------

  // Pass k offers slice s the lane (s + f + k) mod 4, where f is the one-hot
  // rotation. In these coordinates the lane that slice s wants in pass k was
  // taken in an earlier pass j by slice (s + k - j) mod 4, whatever f is.
  logic [LANES-1:0][SLICES-1:0] diagonal;
  logic [LANES-1:0][SLICES-1:0] pass_grant;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        diagonal[k][s] = 1'b0;
        for (int f = 0; f < LANES; f++) begin
          diagonal[k][s] = diagonal[k][s] | (rotation[f] & request[s][(s + f + k) % LANES]);
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        pass_grant[k][s] = diagonal[k][s];
        for (int j = 0; j < k; j++) begin
          pass_grant[k][s] = pass_grant[k][s] & ~pass_grant[j][s] & ~pass_grant[j][(s + k - j) % SLICES];
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        match[s][l] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          match[s][l] = match[s][l] | (pass_grant[k][s] & rotation[(l + 2 * LANES - s - k) % LANES]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // Per-offer frame thermometer and one-beat flags are decoded from the
  // offer registers beside the matching, so that only an AND-OR follows the
  // match.
  logic [SLICES-1:0][LANES-1:0][FRAME_W-1:0] offer_therm;
  logic [SLICES-1:0][LANES-1:0]              offer_single;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        offer_single[s][l] = (offer_length[s][l] == 4'd0);
        offer_therm[s][l]  = '0;
        for (int beats = 1; beats <= 16; beats++) begin
          for (int i = 0; i < FRAME_W; i++) begin
            if (offer_length[s][l] == 4'(beats - 1) && frame_length(beats) - 1 > i) begin
              offer_therm[s][l][i] = 1'b1;
            end
          end
        end
      end
    end
  end

  logic [LANES-1:0]                 lane_match;
  logic [LANES-1:0][3:0]            matched_length;
  logic [LANES-1:0]                 matched_single;
  logic [LANES-1:0][CREDIT_W-1:0]   matched_credits;
  logic [SLICES-1:0]                slice_match;
  logic [SLICES-1:0][1:0]           matched_lane;
  logic [SLICES-1:0][3:0]           slice_length;
  logic [SLICES-1:0]                slice_single;
  logic [FRAME_W-1:0]               matched_therm;

  always_comb begin
    matched_therm = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_match[l]      = 1'b0;
      matched_length[l]  = '0;
      matched_single[l]  = 1'b0;
      matched_credits[l] = '0;
      for (int s = 0; s < SLICES; s++) begin
        lane_match[l]      = lane_match[l] | match[s][l];
        matched_length[l]  = matched_length[l] | (offer_length[s][l] & {4{match[s][l]}});
        matched_single[l]  = matched_single[l] | (offer_single[s][l] & match[s][l]);
        matched_credits[l] = matched_credits[l] | (credits_after[s][l][CREDIT_W-1:0] & {CREDIT_W{match[s][l]}});
        matched_therm      = matched_therm | (offer_therm[s][l] & {FRAME_W{match[s][l]}});
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_match[s]  = |match[s];
      matched_lane[s] = '0;
      slice_length[s] = '0;
      slice_single[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        matched_lane[s] = matched_lane[s] | (2'(l) & {2{match[s][l]}});
        slice_length[s] = slice_length[s] | (offer_length[s][l] & {4{match[s][l]}});
        slice_single[s] = slice_single[s] | (offer_single[s][l] & match[s][l]);
      end
    end
  end

  // Cycles left of the packet on each lane and in each slice, with the idle
  // flags formed a cycle ahead
  logic [LANES-1:0][3:0]  lane_remaining;
  logic [SLICES-1:0][3:0] slice_remaining;

  // Credits are counted only while the receiver is ready, from zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credits    <= '0;
      lane_remaining  <= '0;
      lane_idle       <= '1;
      slice_remaining <= '0;
      slice_idle      <= '1;
      frame_left      <= '0;
      rotation        <= LANES'(1);
      packet_granted  <= '0;
      rd_grant_valid  <= '0;
      rd_grant_lane   <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!receiver_ready[l]) begin
          lane_credits[l] <= '0;
        end else if (lane_match[l]) begin
          lane_credits[l] <= matched_credits[l];
        end else begin
          lane_credits[l] <= arriving_credits[l];
        end
        if (lane_match[l]) begin
          lane_remaining[l] <= matched_length[l];
          lane_idle[l]      <= matched_single[l];
        end else begin
          if (lane_remaining[l] != 4'd0) begin
            lane_remaining[l] <= lane_remaining[l] - 4'd1;
          end
          lane_idle[l] <= (lane_remaining[l] <= 4'd1);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (slice_match[s]) begin
          slice_remaining[s] <= slice_length[s];
          slice_idle[s]      <= slice_single[s];
        end else begin
          if (slice_remaining[s] != 4'd0) begin
            slice_remaining[s] <= slice_remaining[s] - 4'd1;
          end
          slice_idle[s] <= (slice_remaining[s] <= 4'd1);
        end
      end
      if (frame_start) begin
        frame_left <= matched_therm;
      end else begin
        frame_left <= {1'b0, frame_left[FRAME_W-1:1]};
      end
      if (|lane_match) begin
        rotation <= {rotation[LANES-2:0], rotation[LANES-1]};
      end
      packet_granted <= lane_match;
      rd_grant_valid <= slice_match;
      rd_grant_lane  <= matched_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat routing
  // ---------------------------------------------------------------------------

  // A granted packet's first beat leaves the slice five edges after the grant
  // register, so the grant is delayed by four stages and then held as the
  // slice's route until its next packet. A lane whose receiver drops ready
  // marks every packet in flight toward it, and their beats are discarded.
  localparam int ROUTE_STAGES = 4;

  logic [LANES-1:0]                               lane_cut;
  logic [ROUTE_STAGES-1:0][SLICES-1:0]            stage_valid;
  logic [ROUTE_STAGES-1:0][SLICES-1:0][1:0]       stage_lane;
  logic [ROUTE_STAGES-1:0][SLICES-1:0]            stage_drop;
  logic [SLICES-1:0][1:0]                         route_lane;
  logic [SLICES-1:0]                              route_drop;

  assign lane_cut = ~receiver_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_lane  <= '0;
      stage_drop  <= '0;
      route_lane  <= '0;
      route_drop  <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        stage_valid[0][s] <= rd_grant_valid[s];
        stage_lane[0][s]  <= rd_grant_lane[s];
        stage_drop[0][s]  <= lane_cut[rd_grant_lane[s]];
        for (int i = 1; i < ROUTE_STAGES; i++) begin
          stage_valid[i][s] <= stage_valid[i-1][s];
          stage_lane[i][s]  <= stage_lane[i-1][s];
          stage_drop[i][s]  <= stage_drop[i-1][s] | lane_cut[stage_lane[i-1][s]];
        end
        if (stage_valid[ROUTE_STAGES-1][s]) begin
          route_lane[s] <= stage_lane[ROUTE_STAGES-1][s];
          route_drop[s] <= stage_drop[ROUTE_STAGES-1][s] | lane_cut[stage_lane[ROUTE_STAGES-1][s]];
        end else begin
          route_drop[s] <= route_drop[s] | lane_cut[route_lane[s]];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        source_select[l][s] = (route_lane[s] == 2'(l)) & ~route_drop[s];
      end
    end
  end

endmodule
