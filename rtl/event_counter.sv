// ============================================================================
// event_counter.sv : 32-bit event counter, clear on write
// ============================================================================

module event_counter
  import a2a_pkg::*;
#(
  parameter int INCREMENT_W = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [INCREMENT_W-1:0] increment,
  output logic [COUNTER_W-1:0]   count
);

  logic [INCREMENT_W-1:0] pending;
  logic [COUNTER_W-1:0]   pending_wide;

  assign pending_wide = COUNTER_W'(pending);

  // Events registered before the clear are added after it, so the events of
  // the clearing cycle are not lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      count   <= '0;
    end else begin
      pending <= increment;
      if (clear) begin
        count <= pending_wide;
      end else begin
        count <= count + pending_wide;
      end
    end
  end

endmodule
