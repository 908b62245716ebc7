// ============================================================================
// slot_state.sv : count and generation bit of every combine slot
// ============================================================================

module slot_state
  import a2a_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        lookup_high,
  input  logic [15:0]        lookup_low,
  output logic [COUNT_W-1:0] lookup_count,
  output logic               lookup_generation,
  input  logic               write_enable,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [COUNT_W-1:0] write_count,
  input  logic               write_generation
);

  localparam int STATE_W = COUNT_W + 1;

  // Shared write value, cleared during reset
  logic [STATE_W-1:0] write_value;

  assign write_value = {write_generation, write_count} & {STATE_W{rst_n}};

  // One gated entry per slot. Every gate opens during reset, so the whole
  // array clears.
  logic [STATE_W-1:0] entry [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic               entry_clk;
    logic [STATE_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable && write_slot == SLOT_W'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_value;
    end

    assign entry[slot] = entry_q;
  end

  // Lookup by one-hot selects of the upper and lower slot digits
  logic [STATE_W-1:0] lookup_value;

  always_comb begin
    lookup_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_value = lookup_value | (entry[slot] & {STATE_W{lookup_high[slot/16] & lookup_low[slot%16]}});
    end
  end

  assign {lookup_generation, lookup_count} = lookup_value;

endmodule
