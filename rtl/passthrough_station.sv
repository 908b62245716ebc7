// ============================================================================
// passthrough_station.sv : one pipeline station of the pass-through bus
// ============================================================================

module passthrough_station
  import a2a_pkg::*;
(
  input  logic                 clk,
  input  logic [PT_DATA_W-1:0] data_in,
  input  logic [PT_CTRL_W-1:0] control_in,
  output logic [PT_DATA_W-1:0] data_out,
  output logic [PT_CTRL_W-1:0] control_out
);

  // The neighbour's bus has no reset and is never gated, so that neither of
  // our resets nor scan_en can disturb its traffic.
  always_ff @(posedge clk) begin
    data_out    <= data_in;
    control_out <= control_in;
  end

endmodule
