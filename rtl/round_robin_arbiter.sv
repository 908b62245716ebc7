// ============================================================================
// round_robin_arbiter.sv : one-hot round-robin arbiter, combinational
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_onehot,
  output logic [WIDTH-1:0] grant
);

  // Requester j blocks requester i when j lies on the way from the priority
  // position to i, that is when the priority sits at least as far behind i
  // as j does.
  for (genvar i = 0; i < WIDTH; i++) begin : g_position
    logic [WIDTH-1:1] behind_request;
    logic [WIDTH-1:1] behind_priority;
    logic [WIDTH-1:1] blocked;

    for (genvar distance = 1; distance < WIDTH; distance++) begin : g_behind
      assign behind_request[distance]  = request[(i + WIDTH - distance) % WIDTH];
      assign behind_priority[distance] = priority_onehot[(i + WIDTH - distance) % WIDTH];
    end

    for (genvar distance = 1; distance < WIDTH; distance++) begin : g_blocked
      assign blocked[distance] = behind_request[distance] & (|behind_priority[WIDTH-1:distance]);
    end

    assign grant[i] = request[i] & ~(|blocked);
  end

endmodule
