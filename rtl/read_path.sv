// ============================================================================
// read_path.sv : granted packet sequencing, bank reads and slice outputs
// ============================================================================

module read_path (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 rd_grant_valid,
  input  logic [1:0]           rd_grant_lane,

  input  logic [3:0]           offer_result,
  input  logic [3:0][5:0]      offer_dest,
  input  logic [3:0][3:0]      offer_head,
  input  logic [3:0][3:0]      offer_length,

  output logic                 grant_valid,
  output logic [1:0]           grant_lane,

  output logic [3:0]           read_valid,
  output logic [3:0][7:0]      read_address,
  input  logic [3:0][127:0]    bank_data,

  output logic                 result_pop,
  output logic [1:0]           result_lane,
  input  logic [127:0]         result_data,
  input  logic [7:0]           result_slot,

  output logic                 rd_valid,
  output logic                 rd_sop,
  output logic                 rd_eop,
  output logic                 rd_kind,
  output logic [5:0]           rd_dest,
  output logic [7:0]           rd_slot,
  output logic [127:0]         rd_data
);

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= rd_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_lane <= rd_grant_lane;
  end

  // ---------------------------------------------------------------------------
  // Beat sequencer
  // ---------------------------------------------------------------------------

  logic       run_active;
  logic       run_result;
  logic [1:0] run_lane;
  logic [5:0] run_dest;
  logic [3:0] run_entry;
  logic [3:0] run_left;

  logic       beat_valid;
  logic       beat_result;
  logic [1:0] beat_lane;
  logic       beat_first;
  logic       beat_last;
  logic [5:0] beat_dest;
  logic [3:0] beat_entry;
  logic [3:0] beat_left;
  logic [1:0] beat_bank;

  // A new grant never arrives while a packet is still being read
  always_comb begin
    if (grant_valid) begin
      beat_valid  = 1'b1;
      beat_result = offer_result[grant_lane];
      beat_lane   = grant_lane;
      beat_first  = 1'b1;
      beat_dest   = offer_dest[grant_lane];
      beat_entry  = offer_head[grant_lane];
      beat_left   = offer_length[grant_lane];
    end else begin
      beat_valid  = run_active;
      beat_result = run_result;
      beat_lane   = run_lane;
      beat_first  = 1'b0;
      beat_dest   = run_dest;
      beat_entry  = run_entry;
      beat_left   = run_left;
    end
    beat_last = (beat_left == 4'd0);
    beat_bank = beat_entry[1:0] + beat_dest[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else begin
      run_active <= beat_valid && !beat_last;
    end
  end

  // The spine spaces grants by the packet length
  // Random power-up state is not judged. The checks start once the reset
  // has been low for eight cycles in a row, longer than any reset pipeline,
  // because a random start can leave single copies of a reset low for a
  // cycle or two while the logic around this module keeps random state.
  // Synthesis drops this count with the assertions.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant_valid && run_active));
    end
  end

  always_ff @(posedge clk) begin
    run_result <= beat_result;
    run_lane   <= beat_lane;
    run_dest   <= beat_dest;
    run_entry  <= beat_entry + 4'd1;
    run_left   <= beat_left - 4'd1;
  end

  // Ring entry e of destination d lies in bank (e + d) mod 4, row 4d + e/4
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_valid[b]   = beat_valid && !beat_result && (beat_bank == 2'(b));
      read_address[b] = {beat_dest, beat_entry[3:2]};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline to the read data register
  // ---------------------------------------------------------------------------

  logic [2:0]      stage_valid;
  logic [2:0]      stage_result;
  logic [2:0][1:0] stage_lane;
  logic [2:0]      stage_first;
  logic [2:0]      stage_last;
  logic [2:0][5:0] stage_dest;
  logic [2:0][1:0] stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_result <= {stage_result[1:0], beat_result};
    stage_lane   <= {stage_lane[1:0], beat_lane};
    stage_first  <= {stage_first[1:0], beat_first};
    stage_last   <= {stage_last[1:0], beat_last};
    stage_dest   <= {stage_dest[1:0], beat_dest};
    stage_bank   <= {stage_bank[1:0], beat_bank};
  end

  // Results leave in the order of the lane that was granted
  logic result_read;

  assign result_read = stage_valid[2] && stage_result[2];
  assign result_pop  = result_read;
  assign result_lane = stage_lane[2];

  // ---------------------------------------------------------------------------
  // Slice output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_sop   <= 1'b0;
      rd_eop   <= 1'b0;
      rd_kind  <= 1'b0;
      rd_dest  <= '0;
      rd_slot  <= '0;
    end else begin
      rd_valid <= stage_valid[2];
      rd_sop   <= stage_valid[2] && stage_first[2];
      rd_eop   <= stage_valid[2] && stage_last[2];
      rd_kind  <= stage_valid[2] && stage_result[2];
      rd_dest  <= stage_valid[2] ? stage_dest[2] : 6'd0;
      rd_slot  <= result_read ? result_slot : 8'd0;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= stage_result[2] ? result_data : bank_data[stage_bank[2]];
  end

endmodule
