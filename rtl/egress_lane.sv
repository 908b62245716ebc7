// ============================================================================
// egress_lane.sv : egress mux, station and output registers of one lane
// ============================================================================

module egress_lane
  import a2a_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Lane pins
  output logic                           eg_up,
  output logic                           eg_valid,
  output logic                           eg_sop,
  output logic                           eg_eop,
  output logic [DEST_W-1:0]              eg_dest,
  output logic [1:0]                     eg_src,
  output logic                           eg_kind,
  output logic [SLOT_W+1:0]              eg_slot,
  output logic [DATA_W-1:0]              eg_data,
  input  logic                           eg_ready,
  input  logic                           eg_credit,

  // Receiver state toward the scheduler
  output logic                           receiver_ready,
  output logic                           credit_pulse,

  // Slice read ports
  input  logic [SLICES-1:0]              rd_valid,
  input  logic [SLICES-1:0]              rd_sop,
  input  logic [SLICES-1:0]              rd_eop,
  input  logic [SLICES-1:0]              rd_kind,
  input  logic [SLICES-1:0][DEST_W-1:0]  rd_dest,
  input  logic [SLICES-1:0][SLOT_W-1:0]  rd_slot,
  input  logic [SLICES-1:0][DATA_W-1:0]  rd_data,

  // Scheduler
  input  logic [SLICES-1:0]              source_select,
  input  logic                           packet_granted,
  output logic [3:0]                     aborted
);

  // Fields carried by a beat: sop, eop, kind, dest, src, slot, data
  localparam int FIELDS_W = 3 + DEST_W + 2 + SLOT_W + 2 + DATA_W;

  // ---------------------------------------------------------------------------
  // Receiver input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver_ready <= 1'b0;
      credit_pulse   <= 1'b0;
      eg_up          <= 1'b0;
    end else begin
      receiver_ready <= eg_ready;
      credit_pulse   <= eg_credit;
      eg_up          <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress mux
  // ---------------------------------------------------------------------------

  // The mux register's gate opens for any slice routed to the lane, whether
  // or not its beat is valid, so that the slice outputs stay off the clock
  // gate's enable path.
  logic [SLICES-1:0]   take;
  logic                mux_load;
  logic                mux_open;
  logic [FIELDS_W-1:0] mux_fields;

  assign take     = source_select & rd_valid;
  assign mux_load = (|take) & receiver_ready;
  assign mux_open = |source_select;

  always_comb begin
    mux_fields = '0;
    for (int s = 0; s < SLICES; s++) begin
      mux_fields = mux_fields | ({rd_sop[s], rd_eop[s], rd_kind[s], rd_dest[s], 2'(s), (rd_kind[s] ? {2'(s), rd_slot[s]} : 10'd0), rd_data[s]} & {FIELDS_W{take[s]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // While the receiver is not ready every beat of the lane is discarded, at
  // each of the three stages.
  logic                mux_valid;
  logic [FIELDS_W-1:0] mux_beat;
  logic                station_valid;
  logic [FIELDS_W-1:0] station_beat;
  logic                output_valid;
  logic                station_load;
  logic                output_load;

  assign station_load = mux_valid & receiver_ready;
  assign output_load  = station_valid & receiver_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid     <= 1'b0;
      station_valid <= 1'b0;
      output_valid  <= 1'b0;
    end else begin
      mux_valid     <= mux_load;
      station_valid <= station_load;
      output_valid  <= output_load;
    end
  end

  logic mux_clk;
  logic station_clk;
  logic output_clk;

  clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (mux_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (station_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_beat <= mux_fields;
  end

  always_ff @(posedge station_clk) begin
    station_beat <= mux_beat;
  end

  // The gates are open during reset while nothing is selected, so zeros
  // flush through all three stages and no header output stays unknown.
  logic [FIELDS_W-1:0] output_beat;

  always_ff @(posedge output_clk) begin
    output_beat <= station_beat;
  end

  // ready is registered, so the output register can still be loaded in a
  // cycle in which ready is low. Its beat is held off the pins after that.
  assign eg_valid = output_valid & receiver_ready;
  assign {eg_sop, eg_eop, eg_kind, eg_dest, eg_src, eg_slot, eg_data} = output_beat;

  // ---------------------------------------------------------------------------
  // Packets in flight
  // ---------------------------------------------------------------------------

  // A packet counts from its grant until the cycle after its last beat is on
  // the pins, because ready of that cycle is seen a cycle late. Every packet
  // still counted when the registered ready is low is cut.
  logic [3:0] in_flight;
  logic       packet_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= eg_valid & eg_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      aborted   <= '0;
    end else begin
      if (!receiver_ready) begin
        in_flight <= '0;
        aborted   <= in_flight + 4'(packet_granted);
      end else begin
        in_flight <= in_flight + 4'(packet_granted) - 4'(packet_sent);
        aborted   <= '0;
      end
    end
  end

endmodule
