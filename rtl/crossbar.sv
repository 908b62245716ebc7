// ============================================================================
// crossbar.sv : 4x8 crossbar output registers and write-port credits
// ============================================================================

module crossbar
  import a2a_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Lane read ports
  input  logic [LANES-1:0]                 read_valid,
  input  logic [LANES-1:0][VOQS-1:0]       read_queue,
  input  logic [LANES-1:0][BEAT_W-1:0]     read_beat,

  // Credits, spent at the grant
  input  logic [LANES-1:0][VOQS-1:0]       grant,
  output logic [SLICES-1:0]                dispatch_ready,
  output logic [SLICES-1:0]                return_ready,

  // Slice write ports
  output logic [SLICES-1:0]                wr0_valid,
  output logic [SLICES-1:0][DATA_W-1:0]    wr0_data,
  output logic [SLICES-1:0][TAG_W-1:0]     wr0_tag,
  input  logic [SLICES-1:0]                wr0_credit,
  output logic [SLICES-1:0]                wr1_valid,
  output logic [SLICES-1:0][DATA_W-1:0]    wr1_data,
  output logic [SLICES-1:0][TAG_W-1:0]     wr1_tag,
  input  logic [SLICES-1:0]                wr1_credit
);

  localparam int CREDIT_W = $clog2(WR_FIFO_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Write-port credits
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][CREDIT_W-1:0] dispatch_credits;
  logic [SLICES-1:0][CREDIT_W-1:0] return_credits;
  logic [SLICES-1:0][CREDIT_W-1:0] dispatch_kept;
  logic [SLICES-1:0][CREDIT_W-1:0] dispatch_spent;
  logic [SLICES-1:0][CREDIT_W-1:0] return_kept;
  logic [SLICES-1:0][CREDIT_W-1:0] return_spent;
  logic [SLICES-1:0]               return_spend;

  // The counts after a spend are formed before the grant arrives, which then
  // only selects, and the credit flags toward the allocator are registered.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      return_spend[s] = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        return_spend[s] = return_spend[s] | grant[n][1 + s];
      end
      dispatch_kept[s]  = dispatch_credits[s] + CREDIT_W'(wr0_credit[s]);
      dispatch_spent[s] = dispatch_kept[s] - CREDIT_W'(1);
      return_kept[s]    = return_credits[s] + CREDIT_W'(wr1_credit[s]);
      return_spent[s]   = return_kept[s] - CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        dispatch_credits[s] <= CREDIT_W'(WR_FIFO_DEPTH);
        return_credits[s]   <= CREDIT_W'(WR_FIFO_DEPTH);
      end
      dispatch_ready <= '1;
      return_ready   <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        dispatch_credits[s] <= grant[s][0] ? dispatch_spent[s] : dispatch_kept[s];
        dispatch_ready[s]   <= grant[s][0] ? (dispatch_spent[s] != '0) : (dispatch_kept[s] != '0);
        return_credits[s]   <= return_spend[s] ? return_spent[s] : return_kept[s];
        return_ready[s]     <= return_spend[s] ? (return_spent[s] != '0) : (return_kept[s] != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port selection
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]             dispatch_load;
  logic [SLICES-1:0]             return_load;
  logic [SLICES-1:0][BEAT_W-1:0] return_beat;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      dispatch_load[s] = read_valid[s] & read_queue[s][0];
      return_load[s]   = 1'b0;
      return_beat[s]   = '0;
      for (int n = 0; n < LANES; n++) begin
        return_load[s] = return_load[s] | (read_valid[n] & read_queue[n][1 + s]);
        return_beat[s] = return_beat[s] | (read_beat[n] & {BEAT_W{read_queue[n][1 + s]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr0_valid <= '0;
      wr1_valid <= '0;
    end else begin
      wr0_valid <= dispatch_load;
      wr1_valid <= return_load;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    logic dispatch_clk;
    logic return_clk;

    clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (dispatch_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk)
    );

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    logic [BEAT_W-1:0] dispatch_beat;
    logic [BEAT_W-1:0] return_beat_q;

    always_ff @(posedge dispatch_clk) begin
      dispatch_beat <= read_beat[s];
    end

    always_ff @(posedge return_clk) begin
      return_beat_q <= return_beat[s];
    end

    assign {wr0_tag[s], wr0_data[s]} = dispatch_beat;
    assign {wr1_tag[s], wr1_data[s]} = return_beat_q;
  end

endmodule
