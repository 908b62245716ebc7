// ============================================================================
// switch_allocator.sv : two-iteration separable allocator for the crossbar
// ============================================================================

module switch_allocator
  import a2a_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0][VOQS-1:0] request,
  input  logic [SLICES-1:0]          dispatch_ready,
  input  logic [SLICES-1:0]          return_ready,
  output logic [LANES-1:0][VOQS-1:0] grant
);

  // Queue 0 of lane n is its dispatch queue, which only ever feeds the
  // dispatch port of slice n, and queue 1 + s holds returns to slice s.

  logic [LANES-1:0][VOQS-1:0]   input_priority;
  logic [SLICES-1:0][LANES-1:0] output_priority;

  // ---------------------------------------------------------------------------
  // Eligible queues
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][VOQS-1:0] eligible;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      eligible[n][0] = request[n][0] & dispatch_ready[n];
      for (int s = 0; s < SLICES; s++) begin
        eligible[n][1 + s] = request[n][1 + s] & return_ready[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First iteration
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][VOQS-1:0]   first_pick;
  logic [SLICES-1:0][LANES-1:0] first_request;
  logic [SLICES-1:0][LANES-1:0] first_win;
  logic [SLICES-1:0]            port_taken;
  logic [LANES-1:0]             lane_matched;
  logic [LANES-1:0]             lane_lost;

  for (genvar n = 0; n < LANES; n++) begin : g_first_input
    round_robin_arbiter #(.WIDTH(VOQS)) u_arbiter (
      .request         (eligible[n]),
      .priority_onehot (input_priority[n]),
      .grant           (first_pick[n])
    );
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < LANES; n++) begin
        first_request[s][n] = first_pick[n][1 + s];
      end
      port_taken[s] = |first_request[s];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_first_output
    round_robin_arbiter #(.WIDTH(LANES)) u_arbiter (
      .request         (first_request[s]),
      .priority_onehot (output_priority[s]),
      .grant           (first_win[s])
    );
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_matched[n] = first_pick[n][0];
      for (int s = 0; s < SLICES; s++) begin
        lane_matched[n] = lane_matched[n] | first_win[s][n];
      end
      lane_lost[n] = (|first_pick[n]) & ~lane_matched[n];
    end
  end

  // ---------------------------------------------------------------------------
  // Second iteration
  // ---------------------------------------------------------------------------

  // The second input pick is formed for every lane in parallel with the first
  // output stage, and only the lanes that lost there use it.
  logic [LANES-1:0][VOQS-1:0]   second_eligible;
  logic [LANES-1:0][VOQS-1:0]   second_pick;
  logic [SLICES-1:0][LANES-1:0] second_request;
  logic [SLICES-1:0][LANES-1:0] second_win;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      second_eligible[n][0] = eligible[n][0];
      for (int s = 0; s < SLICES; s++) begin
        second_eligible[n][1 + s] = eligible[n][1 + s] & ~port_taken[s];
      end
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_second_input
    round_robin_arbiter #(.WIDTH(VOQS)) u_arbiter (
      .request         (second_eligible[n]),
      .priority_onehot (input_priority[n]),
      .grant           (second_pick[n])
    );
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < LANES; n++) begin
        second_request[s][n] = second_pick[n][1 + s] & lane_lost[n];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_second_output
    round_robin_arbiter #(.WIDTH(LANES)) u_arbiter (
      .request         (second_request[s]),
      .priority_onehot (output_priority[s]),
      .grant           (second_win[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      grant[n][0] = first_pick[n][0] | (second_pick[n][0] & lane_lost[n]);
      for (int s = 0; s < SLICES; s++) begin
        grant[n][1 + s] = first_win[s][n] | second_win[s][n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Priorities
  // ---------------------------------------------------------------------------

  // Only first-iteration matches move the priorities, as in iSLIP, so that a
  // lane keeps asking for a busy port until that port serves it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        input_priority[n] <= VOQS'(1);
      end
      for (int s = 0; s < SLICES; s++) begin
        output_priority[s] <= LANES'(1);
      end
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (lane_matched[n]) begin
          input_priority[n] <= {first_pick[n][VOQS-2:0], first_pick[n][VOQS-1]};
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (port_taken[s]) begin
          output_priority[s] <= {first_win[s][LANES-2:0], first_win[s][LANES-1]};
        end
      end
    end
  end

endmodule
